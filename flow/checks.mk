include tools/checks.mk

CHECKS_BUILD = build/checks
CELL_MODELS = $(addprefix $(PLATFORM_DIR)/verilog/stdcell/,asap7sc7p5t_AO_RVT_TT_201020.v \
  asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v asap7sc7p5t_SEQ_RVT_TT_220101.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
MACRO_MODEL = tb/models/fakeram_256x64.v
GATE_MODEL = tb/models/ICGx1_ASAP7_75t_R.v
DESIGN_RTL = $(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))")

.PHONY: check-scan check-reset check-slvt check-selftest

# NETLISTS AND LAYOUTS CHECKED
# The slab after its ECO round and the routed top by default. CI builds a clean checkout only through placement, so
# there the checks read the placed layouts unless CHECK_STAGE is given.
CHECK_STAGE ?= $(if $(filter true,$(CI)),place,final)

ifeq ($(CHECK_STAGE),final)
CHECK_STAGE_NAME = final
CHECK_SLAB_DIR = $(SLAB_BUILD)/eco
CHECK_SLAB_LAYOUT = $(SLAB_BUILD)/eco/$(SLAB).gds
CHECK_TOP_NETLIST = $(TOP_BUILD)/final.v
CHECK_TOP_DEF = $(TOP_BUILD)/final.def
CHECK_TOP_LAYOUT = $(TOP_BUILD)/final.gds
else ifeq ($(CHECK_STAGE),place)
CHECK_STAGE_NAME = placed
CHECK_SLAB_DIR = $(SLAB_BUILD)/place
CHECK_SLAB_LAYOUT = $(SLAB_BUILD)/place/$(SLAB).odb
CHECK_TOP_NETLIST = $(CHECKS_BUILD)/place/$(TOP).v
CHECK_TOP_DEF = $(TOP_BUILD)/3_place.def
CHECK_TOP_LAYOUT = $(TOP_BUILD)/3_place.odb
else
$(error CHECK_STAGE must be final or place, not $(CHECK_STAGE))
endif

CHECK_SLAB_NETLIST = $(CHECK_SLAB_DIR)/$(SLAB).v
CHECK_SLAB_DEF = $(CHECK_SLAB_DIR)/$(SLAB).def
CHECK_WORK = $(CHECKS_BUILD)/$(CHECK_STAGE)

# The slab's map, written at the stitch after placement, is held against every slab's part of each chain. The top's
# map, written from the netlist of the same stage, is held against each whole chain.
CHAIN_MAP = $(SLAB_BUILD)/place/scan_chains.map
CHECK_TOP_MAP = $(if $(filter place,$(CHECK_STAGE)),build/maps/place/scan_chains.txt,$(CHECK_WORK)/scan_chains.txt)

# The scan map of the top that is checked, from its netlist
$(CHECKS_BUILD)/final/scan_chains.txt: $(CHECK_TOP_NETLIST) $(CHECK_SLAB_NETLIST) \
  flow/maps/scan_map.py flow/check_scan.py
	mkdir -p $(@D)
	$(SCAN_MAP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLAB_NETLIST) --out $@

# PLACED TOP NETLIST
$(CHECKS_BUILD)/place/$(TOP).v: $(TOP_BUILD)/3_place.odb
	mkdir -p $(@D)
	printf 'read_db %s\nwrite_verilog %s\n' $< $@ > $(@D)/write_top.tcl
	$(LAYOUT) $(@D)/write_top.tcl > $(@D)/write_top.log 2>&1 || (tail -20 $(@D)/write_top.log; exit 1)

# SCAN SHIFT AND CAPTURE
# Both levels run even when the first fails, so that every chain's figures are printed.
SCAN_SLAB = python3 flow/check_scan.py --level $(SLAB) --map $(CHAIN_MAP) --shift-sdc constraints/$(SLAB).shift.sdc \
  --cells $(CELL_MODELS) --models $(MACRO_MODEL) --simulate "$(SCAN_SIMULATE)"

SCAN_TOP = python3 flow/check_scan.py --level $(TOP) --block $(SLAB) --map $(CHAIN_MAP) \
  --shift-sdc constraints/$(TOP).shift.sdc --cells $(CELL_MODELS) --models $(MACRO_MODEL) --simulate "$(SCAN_SIMULATE)"

check-scan: $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) $(CHECK_TOP_NETLIST) $(CHECK_TOP_MAP) constraints/$(SLAB).shift.sdc \
  constraints/$(TOP).shift.sdc flow/check_scan.py $(MACRO_MODEL)
	status=0; \
	$(SCAN_SLAB) --netlist $(CHECK_SLAB_NETLIST) --work $(CHECK_WORK)/scan_slab || status=1; \
	$(SCAN_TOP) --netlist $(CHECK_TOP_NETLIST) $(CHECK_SLAB_NETLIST) --top-map $(CHECK_TOP_MAP) \
	  --work $(CHECK_WORK)/scan_top || status=1; \
	exit $$status

# RESET FROM UNKNOWN STATE
# The top's RTL, the slab's netlist and the top's netlist with its slabs.
RESET_BENCH = tb/reset_x_tb.sv
RESET_SLAB = python3 flow/check_reset.py --level $(SLAB) --cells $(CELL_MODELS) --models $(MACRO_MODEL) \
  --simulate "$(RESET_SIMULATE)"
RESET_RTL = python3 flow/check_reset.py --level $(TOP) --design $(DESIGN_RTL) --models $(GATE_MODEL) $(MACRO_MODEL) \
  --simulate "$(RESET_SIMULATE)"

check-reset: $(DESIGN_RTL) $(RESET_BENCH) $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) $(CHECK_TOP_NETLIST) \
  flow/check_reset.py flow/check_scan.py $(MACRO_MODEL) $(GATE_MODEL)
	status=0; \
	$(RESET_RTL) --bench $(RESET_BENCH) --work $(CHECK_WORK)/reset_top_rtl || status=1; \
	$(RESET_SLAB) --design $(CHECK_SLAB_NETLIST) --stage $(CHECK_STAGE_NAME) --work $(CHECK_WORK)/reset_slab || status=1; \
	python3 flow/check_reset.py --level $(TOP) --design $(CHECK_TOP_NETLIST) $(CHECK_SLAB_NETLIST) --bench $(RESET_BENCH) \
	  --cells $(CELL_MODELS) --models $(MACRO_MODEL) --simulate "$(RESET_SIMULATE)" --stage $(CHECK_STAGE_NAME) \
	  --work $(CHECK_WORK)/reset_top || status=1; \
	exit $$status

# THRESHOLD FLAVOURS
SLVT_LIMIT = 0.32

check-slvt: $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) flow/check_slvt.py
	python3 flow/check_slvt.py --block $(SLAB) $(CHECK_SLAB_DEF) --top $(TOP) $(CHECK_TOP_DEF) --limit $(SLVT_LIMIT)

# SEEN TO FAIL
# Every own check runs on a bad input made from the placed layouts, and each must fail with the line given. Scan and
# reset run at the slab, whose code the top shares, to keep the run short. The top's chain map is the exception, as
# only the top has one: each bad map is well formed and differs from the netlist in one way.
SELFTEST = $(CHECKS_BUILD)/selftest
SELFTEST_NETLIST = $(SLAB_BUILD)/place/$(SLAB).v
SELFTEST_TOP_NETLIST = $(CHECKS_BUILD)/place/$(TOP).v
SELFTEST_TOP_MAP = build/maps/place/scan_chains.txt
SELFTEST_DEF = $(SLAB_BUILD)/place/$(SLAB).def
BAD_INPUT = python3 flow/bad_inputs.py
EXPECT = python3 flow/expect_failure.py

check-selftest: $(SLAB_BUILD)/place/$(SLAB).odb $(TOP_BUILD)/3_place.odb flow/bad_inputs.py flow/expect_failure.py \
  $(SELFTEST_TOP_NETLIST) $(SELFTEST_TOP_MAP) flow/check_scan.py flow/check_reset.py flow/check_slvt.py flow/check_floorplan.py flow/check_top_floorplan.py \
  $(RESET_BENCH) $(DESIGN_RTL) $(MACRO_MODEL) $(GATE_MODEL)
	rm -rf $(SELFTEST)
	$(BAD_INPUT) scan-cut --netlist $(SELFTEST_NETLIST) --map $(CHAIN_MAP) --chain 3 --position 100 \
	  --out $(SELFTEST)/scan_cut/$(SLAB).v
	$(BAD_INPUT) scan-enable --netlist $(SELFTEST_NETLIST) --map $(CHAIN_MAP) --chain 5 --position 200 --value 0 \
	  --out $(SELFTEST)/scan_enable_off/$(SLAB).v
	$(BAD_INPUT) scan-enable --netlist $(SELFTEST_NETLIST) --map $(CHAIN_MAP) --chain 6 --position 150 --value 1 \
	  --out $(SELFTEST)/scan_enable_on/$(SLAB).v
	$(BAD_INPUT) scan-bypass --netlist $(SELFTEST_NETLIST) --map $(CHAIN_MAP) --chain 0 --position 100 --count 40 \
	  --out $(SELFTEST)/scan_bypass/$(SLAB).v
	$(BAD_INPUT) scan-spare --netlist $(SELFTEST_NETLIST) --map $(CHAIN_MAP) --chain 1 --position 50 --name spare_g99_flop_0 \
	  --out $(SELFTEST)/scan_spare/$(SLAB).v
	$(BAD_INPUT) scan-map --map $(SELFTEST_TOP_MAP) --fault swap --chain 2 --position 10 \
	  --out $(SELFTEST)/top_map_swap/scan_chains.txt
	$(BAD_INPUT) scan-map --map $(SELFTEST_TOP_MAP) --fault latch --chain 4 --position 3 \
	  --out $(SELFTEST)/top_map_latch/scan_chains.txt
	$(BAD_INPUT) scan-map --map $(SELFTEST_TOP_MAP) --fault length --chain 6 --position 1 \
	  --out $(SELFTEST)/top_map_length/scan_chains.txt
	$(BAD_INPUT) reset-removed --netlist $(SELFTEST_NETLIST) --level $(SLAB) --register 'u_bist.bist_fail[0]' \
	  --out $(SELFTEST)/reset_removed/$(SLAB).v
	mkdir -p $(SELFTEST)/reset_late
	sed 's/RESET_STAGES = NUM_SLABS + 1;/RESET_STAGES = NUM_SLABS + 2;/' $(RESET_BENCH) > $(SELFTEST)/reset_late/reset_x_tb.sv
	grep -q 'RESET_STAGES = NUM_SLABS + 2;' $(SELFTEST)/reset_late/reset_x_tb.sv
	$(BAD_INPUT) slvt-swap --def $(SELFTEST_DEF) --every 2 --out $(SELFTEST)/slvt_swap/$(SLAB).def
	$(BAD_INPUT) macro-shift --def $(SELFTEST_DEF) --instance 'g_bank[0].u_bank.g_macro[1].u_sram.u_macro' --dx -1 \
	  --out $(SELFTEST)/channel/$(SLAB).def
	$(BAD_INPUT) die-widen --def $(TOP_BUILD)/3_place.def --east 20 --out $(SELFTEST)/outline/$(TOP).def
	status=0; \
	$(EXPECT) --name scan_cut --reason 'chain 3 of $(SLAB) broken after 100 flops' --log $(SELFTEST)/scan_cut.log -- \
	  $(SCAN_SLAB) --netlist $(SELFTEST)/scan_cut/$(SLAB).v --work $(SELFTEST)/scan_cut || status=1; \
	$(EXPECT) --name scan_enable_off --reason 'chain 5: (scan_out is x|20[0-9] flops by simulation, 334 in the netlist)' \
	  --log $(SELFTEST)/scan_enable_off.log -- \
	  $(SCAN_SLAB) --netlist $(SELFTEST)/scan_enable_off/$(SLAB).v --work $(SELFTEST)/scan_enable_off || status=1; \
	$(EXPECT) --name scan_enable_on --reason 'chain 6: 1 flops did not capture their D input, first .* at position 150' \
	  --log $(SELFTEST)/scan_enable_on.log -- \
	  $(SCAN_SLAB) --netlist $(SELFTEST)/scan_enable_on/$(SLAB).v --work $(SELFTEST)/scan_enable_on || status=1; \
	$(EXPECT) --name scan_bypass --reason 'chain length spread .* above 10%' --log $(SELFTEST)/scan_bypass.log -- \
	  $(SCAN_SLAB) --netlist $(SELFTEST)/scan_bypass/$(SLAB).v --work $(SELFTEST)/scan_bypass || status=1; \
	$(EXPECT) --name scan_spare --reason 'spare flop spare_g99_flop_0 is on a chain' --log $(SELFTEST)/scan_spare.log -- \
	  $(SCAN_SLAB) --netlist $(SELFTEST)/scan_spare/$(SLAB).v --work $(SELFTEST)/scan_spare || status=1; \
	$(EXPECT) --name top_map_swap --reason 'chain 2: the top map differs from the netlist at position [0-9]+: map flop' \
	  --log $(SELFTEST)/top_map_swap.log -- $(SCAN_TOP) --netlist $(SELFTEST_TOP_NETLIST) $(SELFTEST_NETLIST) \
	  --top-map $(SELFTEST)/top_map_swap/scan_chains.txt --work $(SELFTEST)/top_map_swap || status=1; \
	$(EXPECT) --name top_map_latch --reason 'chain 4: the top map gives [0-9]+ lockup latches and lists [0-9]+, the netlist has' \
	  --log $(SELFTEST)/top_map_latch.log -- $(SCAN_TOP) --netlist $(SELFTEST_TOP_NETLIST) $(SELFTEST_NETLIST) \
	  --top-map $(SELFTEST)/top_map_latch/scan_chains.txt --work $(SELFTEST)/top_map_latch || status=1; \
	$(EXPECT) --name top_map_length --reason 'chain 6: the top map gives length [0-9]+ and lists [0-9]+ flops' \
	  --log $(SELFTEST)/top_map_length.log -- $(SCAN_TOP) --netlist $(SELFTEST_TOP_NETLIST) $(SELFTEST_NETLIST) \
	  --top-map $(SELFTEST)/top_map_length/scan_chains.txt --work $(SELFTEST)/top_map_length || status=1; \
	$(EXPECT) --name reset_removed --reason 'control output unknown: ray_out_valid 0, bist_fail 0*x ' \
	  --log $(SELFTEST)/reset_removed.log -- \
	  $(RESET_SLAB) --design $(SELFTEST)/reset_removed/$(SLAB).v --work $(SELFTEST)/reset_removed || status=1; \
	$(EXPECT) --name reset_late --reason 's_axis_tready is 1 before every reset stage has released' \
	  --log $(SELFTEST)/reset_late.log -- \
	  $(RESET_RTL) --bench $(SELFTEST)/reset_late/reset_x_tb.sv --work $(SELFTEST)/reset_late || status=1; \
	$(EXPECT) --name slvt_swap --reason '^FAIL $(SLAB): SLVT share .* above 32%' --log $(SELFTEST)/slvt_swap.log -- \
	  python3 flow/check_slvt.py --block $(SLAB) $(SELFTEST)/slvt_swap/$(SLAB).def --top $(TOP) $(TOP_BUILD)/3_place.def \
	  --limit $(SLVT_LIMIT) || status=1; \
	$(EXPECT) --name channel --reason 'pin channel at x = .* is 4.00 um' --log $(SELFTEST)/channel.log -- \
	  python3 flow/check_floorplan.py --def $(SELFTEST)/channel/$(SLAB).def --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
	  --chains $(CHAIN_MAP) --limits signoff/$(SLAB).limits.toml --flow-script flow/slab/floorplan.tcl \
	  --utilization $(SLAB_UTILIZATION) --channel $(SLAB_CHANNEL) --halo-rows $(SLAB_HALO_ROWS) || status=1; \
	$(EXPECT) --name outline --reason 'east corridor is .* not within 8.0 to 12.0' --log $(SELFTEST)/outline.log -- \
	  python3 flow/check_top_floorplan.py --def $(SELFTEST)/outline/$(TOP).def --lef $(TOP_FLOORPLAN_LEFS) --block $(SLAB) \
	  --count 8 --channel-max 12 --corridor 8 12 --limits signoff/$(TOP).limits.toml \
	  --flow-script flow/top/floorplan.tcl --pending signoff/pending || status=1; \
	if [ $$status -eq 0 ]; then echo "SELFTEST PASS: every bad input failed its check"; \
	else echo "SELFTEST FAIL"; fi; \
	exit $$status
