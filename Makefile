PLATFORM_DIR ?= $(FLOW_HOME)/platforms/asap7
LIB_DIR = $(PLATFORM_DIR)/lib/NLDM
SIGNOFF_SDC_DIR = /opt/signoff
export PLATFORM_DIR SIGNOFF_SDC_DIR

# CELL LIBRARIES
# Every threshold flavour at each corner. The SRAM has a typical view alone, which serves at every corner.
FLAVOURS = LVT RVT SLVT
corner_libs = $(foreach vt,$(FLAVOURS),\
  $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(1)_nldm_220122.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(1)_nldm_211120.lib.gz \
  $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(1)_nldm_220123.lib)
SS_LIBS = $(call corner_libs,SS)
TT_LIBS = $(call corner_libs,TT)
FF_LIBS = $(call corner_libs,FF)
MACRO_LIBS = $(LIB_DIR)/fakeram_256x64.lib
TECH_LEF = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
CELL_LEFS = $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS

# CELLS KEPT OUT
# *x1p* and *xp* are the weak cells of the flow's stock list. The top's hold repair takes the four hold-delay cells
# among them (TOP_HOLD_CELLS), which routed without a router or pin-access marker (run hold-route-10). The weak logic
# cells were not tried at either level and stay out. SDF* are the scan flops, which are swapped in after the
# floorplan. DFFHQx4 has no scan twin, and the design has no falling-edge or asynchronous flop (DFFLQx4, DFFASRHQN).
DONT_USE_CELLS = *x1p*_ASAP7* *xp*_ASAP7* SDF* DFFHQx4* DFFLQx4* DFFASRHQN*
export DONT_USE_CELLS

# STAMPED SETTINGS
# Every stage stamp holds the kit's views and the cell choices. The constraints source the sign-off's helper, so its
# content is stamped with theirs.
KIT_SETTINGS = PLATFORM_DIR SS_LIBS TT_LIBS FF_LIBS MACRO_LIBS TECH_LEF CELL_LEFS MACRO_LEFS DONT_USE_CELLS
SDC_HELPER = $(SIGNOFF_SDC_DIR)/sdc.tcl

# SPARE CELLS
# Every spare group at both levels holds this mix, given as kind=cell:count (Lorne-DRR spare cells, section Group).
SPARE_MIX = nand2=NAND2x1_ASAP7_75t_R:2 nor2=NOR2x1_ASAP7_75t_R:2 inv=INVx1_ASAP7_75t_R:2 buf=BUFx2_ASAP7_75t_R:2 \
  aoi21=AOI21x1_ASAP7_75t_R:1 oai21=OAI21x1_ASAP7_75t_R:1 xor2=XOR2x2_ASAP7_75t_R:1 flop=SDFHx1_ASAP7_75t_R:3 \
  tielo=TIELOx1_ASAP7_75t_R:2 tiehi=TIEHIx1_ASAP7_75t_R:1
export SPARE_MIX

.PHONY: all
all: slab-place

include flow/stamp.mk
include tools/tools.mk
include flow/slab.mk
include flow/slab_back.mk
include flow/top.mk
include flow/checks.mk
include flow/spares.mk
include flow/flat.mk
include flow/equiv.mk
include flow/maps.mk
include flow/ci.mk
include flow/handoff.mk
include flow/scan_enable.mk
include flow/eco.mk
