.PHONY: scan-enable-timing

# SCAN ENABLE TIMING
# The paths from scan_en in shift, where it is free, at the slow corner for setup and the fast one for hold: the slab
# alone on its own parasitics, the top with the slab's models, and both flat. Nothing here rebuilds a layout stage.
SCAN_EN_BUILD = build/scan_enable
SCAN_EN_MODE = shift
SCAN_EN_CORNERS = SS FF
SCAN_EN_TOP_BUILD = $(TOP_BUILD)

# scan_en_session(scope, corner, settings): one session, which stops the target only at the end
define scan_en_session
SCOPE=$(1) CORNER=$(2) MODE=$(SCAN_EN_MODE) OUT=$(SCAN_EN_BUILD)/$(1).$(2) $(3) \
  $(LAYOUT) flow/scan_enable_timing.tcl > $(SCAN_EN_BUILD)/$(1).$(2).log 2>&1 \
  || { echo "scan enable timing: $(1) $(2) session failed, see $(SCAN_EN_BUILD)/$(1).$(2).log"; status=1; }
endef

scan-enable-timing:
	rm -rf $(SCAN_EN_BUILD)
	mkdir -p $(SCAN_EN_BUILD)
	@status=0; \
	for corner in $(SCAN_EN_CORNERS); do \
	  $(call scan_en_session,slab,$$corner,BLOCK_LIBS="$(MACRO_LIBS)" DESIGN=$(SLAB_BUILD)/eco/$(SLAB).odb \
	    SPEF=$(SLAB_BUILD)/views/$(SLAB)_$$corner.spef SDC=constraints/$(SLAB).$(SCAN_EN_MODE).sdc); \
	  $(call scan_en_session,top,$$corner,BLOCK_LIBS=$(SLAB_BUILD)/views/$(SLAB)_$$corner.lib \
	    DESIGN=$(SCAN_EN_TOP_BUILD)/final.odb SPEF=$(SCAN_EN_TOP_BUILD)/final.$(SCAN_EN_MODE).spef \
	    SDC=constraints/$(TOP).$(SCAN_EN_MODE).sdc); \
	  $(call scan_en_session,flat,$$corner,BLOCK_LIBS="$(MACRO_LIBS)" TOP_NETLIST=$(SCAN_EN_TOP_BUILD)/final.v \
	    SLAB_NETLIST=$(SLAB_BUILD)/eco/$(SLAB).v SPEF=$(SCAN_EN_TOP_BUILD)/final.$(SCAN_EN_MODE).spef \
	    SLAB_SPEF=$(SLAB_BUILD)/views/$(SLAB)_$$corner.spef SDC=constraints/$(TOP).$(SCAN_EN_MODE).sdc); \
	done; \
	cat $(SCAN_EN_BUILD)/*.txt > $(SCAN_EN_BUILD)/summary.txt || status=1; \
	cat $(SCAN_EN_BUILD)/summary.txt; \
	exit $$status
