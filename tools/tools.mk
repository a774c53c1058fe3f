# SYNTHESIS, LAYOUT AND EQUIVALENCE
THREADS ?= 4
SYNTHESIS = gatesyn tools/synth.tcl
LAYOUT = laypnr -threads $(THREADS) -no_splash -exit
EQUIVALENCE = tools/equiv.sh
IMAGE = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit
SIGNOFF = signoff
