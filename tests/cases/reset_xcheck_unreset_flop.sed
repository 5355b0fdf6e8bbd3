# credit_return[0] takes its next state from its own output, so the core reset never reaches it
/u_credit\.credit_return\[0\]\$_SDFF/{
  n
  h
  n
  G
  s/\.D([^)]*)\(.*\)\n *\.QN(\([^)]*\)).*/.D(\2)\1/
}
