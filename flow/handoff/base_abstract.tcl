source flow/handoff/load.tcl
source flow/handoff/abstract.tcl

write_handoff_abstract $::env(ABSTRACT)
