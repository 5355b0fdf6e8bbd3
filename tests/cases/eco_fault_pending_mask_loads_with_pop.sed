s/: still_between \&\& pending_for_this;/: between \&\& pending_for_this;/
