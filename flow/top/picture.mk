# final top with its cells coloured by region, for the README
.PHONY: top-cells-picture
top-cells-picture: $(TOP_OUT)/final/cmb_top_cells.png
$(TOP_OUT)/final/cmb_top_cells.png: $(TOP_OUT)/final/cmb_top.odb flow/top/picture_cells.tcl flow/top/settings.tcl
	PICTURE_DEF=$(TOP_OUT)/final/cmb_top.def PICTURE_IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -no_splash -threads $(THREADS) -exit flow/top/picture_cells.tcl \
	  > $(TOP_OUT)/picture_cells.log 2>&1 || { tail -20 $(TOP_OUT)/picture_cells.log; exit 1; }
	test -s $@
