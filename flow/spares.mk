.PHONY: check-spares spares-selftest

# SPARE CELLS
# The mix is the Makefile's SPARE_MIX, which the insertion reads too.
SPARE_SHARE = 1.0 3.0
SPARE_DISTANCE = 50
SPARE_GROUPS_SLAB = 12
SPARE_GROUPS_TOP = 31
SPARE_CHECK = python3 flow/check_spares.py
SPARE_RULES = --mix "$(SPARE_MIX)" --share-min $(word 1,$(SPARE_SHARE)) --share-max $(word 2,$(SPARE_SHARE)) \
  --max-distance $(SPARE_DISTANCE)

# LEVELS
# The placed top names the slab before its abstract is written, so the slab is a block that no LEF needs to describe.
SPARE_SLAB_CHECK = $(SPARE_CHECK) --level $(SLAB) --lef $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  --groups $(SPARE_GROUPS_SLAB) $(SPARE_RULES)
SPARE_TOP_LEFS = $(TECH_LEF) $(CELL_LEFS) $(MACRO_LEFS) \
  $(if $(filter final,$(CHECK_STAGE)),$(SLAB_BUILD)/views/$(SLAB).lef)
SPARE_TOP_CHECK = $(SPARE_CHECK) --level $(TOP) --lef $(SPARE_TOP_LEFS) --blocks $(SLAB) --groups $(SPARE_GROUPS_TOP) \
  $(SPARE_RULES)

# Both levels run even when the first fails.
check-spares: $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) flow/check_spares.py
	mkdir -p $(CHECK_WORK)
	status=0; \
	$(SPARE_SLAB_CHECK) --def $(CHECK_SLAB_DEF) --inserted $(SLAB_BUILD)/place/spares.csv \
	  --map $(CHECK_WORK)/spares_$(SLAB).csv || status=1; \
	$(SPARE_TOP_CHECK) --def $(CHECK_TOP_DEF) --inserted $(TOP_BUILD)/spares.csv \
	  --map $(CHECK_WORK)/spares_$(TOP).csv || status=1; \
	exit $$status

# SEEN TO FAIL
# Each copy of the placed slab holds one fault. The move is one site, the smallest that the placer can make. The slab
# itself must pass first, as otherwise a copy could fail on a fault that it shares with the slab.
SPARES_SELFTEST = $(CHECK_WORK)/spares_selftest
SPARES_SELFTEST_LAYOUT = $(SLAB_BUILD)/place/$(SLAB).odb
SPARES_SELFTEST_DEF = $(SLAB_BUILD)/place/$(SLAB).def
SPARES_SELFTEST_LIST = $(SLAB_BUILD)/place/spares.csv
SPARES_BAD = $(SPARES_SELFTEST)/bad

spares-selftest: $(SPARES_SELFTEST_LAYOUT) flow/check_spares.py flow/bad_inputs.py flow/expect_failure.py
	rm -rf $(SPARES_SELFTEST)
	$(BAD_INPUT) macro-shift --def $(SPARES_SELFTEST_DEF) --instance spare_g05_nand2_1 --dx 0.054 \
	  --out $(SPARES_BAD)/move.def
	$(BAD_INPUT) spare-output --def $(SPARES_SELFTEST_DEF) --instance spare_g02_inv_0 --pin Y \
	  --out $(SPARES_BAD)/output.def
	$(BAD_INPUT) spare-input --def $(SPARES_SELFTEST_DEF) --instance spare_g07_flop_1 --pin D \
	  --out $(SPARES_BAD)/input.def
	$(BAD_INPUT) spare-input --def $(SPARES_SELFTEST_DEF) --instance spare_g03_flop_2 --pin CLK \
	  --out $(SPARES_BAD)/clock.def
	$(BAD_INPUT) spare-remove --def $(SPARES_SELFTEST_DEF) --instance spare_g09_xor2_0 --out $(SPARES_BAD)/remove.def
	$(BAD_INPUT) spare-unfix --def $(SPARES_SELFTEST_DEF) --instance spare_g04_buf_1 --out $(SPARES_BAD)/unfix.def
	$(BAD_INPUT) spare-resize --def $(SPARES_SELFTEST_DEF) --instance spare_g01_nor2_0 --cell NOR2x2_ASAP7_75t_R \
	  --out $(SPARES_BAD)/resize.def
	$(BAD_INPUT) spare-far --def $(SPARES_SELFTEST_DEF) --inserted $(SPARES_SELFTEST_LIST) --group g11 \
	  --out $(SPARES_BAD)/far.def --out-inserted $(SPARES_BAD)/far.csv
	status=0; \
	if $(SPARE_SLAB_CHECK) --def $(SPARES_SELFTEST_DEF) --inserted $(SPARES_SELFTEST_LIST) \
	  --map $(SPARES_SELFTEST)/base_map.csv > $(SPARES_SELFTEST)/base.log 2>&1; then echo "base: the placed slab passes"; \
	else echo "base: FAIL, the placed slab fails its own check (log $(SPARES_SELFTEST)/base.log)"; status=1; fi; \
	$(EXPECT) --name spare_move --reason '^FAIL $(SLAB): spare_g05_nand2_1 is at .* in the DEF, inserted at' \
	  --log $(SPARES_SELFTEST)/move.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/move.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/move_map.csv || status=1; \
	$(EXPECT) --name spare_output --reason '^FAIL $(SLAB): spare_g02_inv_0 output Y is on net .*, not open' \
	  --log $(SPARES_SELFTEST)/output.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/output.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/output_map.csv || status=1; \
	$(EXPECT) --name spare_input --reason '^FAIL $(SLAB): spare_g07_flop_1 input D is on net .*, not a tie net of g07' \
	  --log $(SPARES_SELFTEST)/input.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/input.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/input_map.csv || status=1; \
	$(EXPECT) --name spare_clock --reason '^FAIL $(SLAB): spare_g03_flop_2 clock pin CLK is on .*, not on a clock net' \
	  --log $(SPARES_SELFTEST)/clock.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/clock.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/clock_map.csv || status=1; \
	$(EXPECT) --name spare_remove --reason '^FAIL $(SLAB): spare_g09_xor2_0 of the inserted list is not in the DEF' \
	  --log $(SPARES_SELFTEST)/remove.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/remove.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/remove_map.csv || status=1; \
	$(EXPECT) --name spare_unfix --reason '^FAIL $(SLAB): spare_g04_buf_1 is PLACED, not FIXED' \
	  --log $(SPARES_SELFTEST)/unfix.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/unfix.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/unfix_map.csv || status=1; \
	$(EXPECT) --name spare_resize --reason '^FAIL $(SLAB): spare_g01_nor2_0 is a NOR2x2_ASAP7_75t_R, not the nor2 cell' \
	  --log $(SPARES_SELFTEST)/resize.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/resize.def \
	  --inserted $(SPARES_SELFTEST_LIST) --map $(SPARES_SELFTEST)/resize_map.csv || status=1; \
	$(EXPECT) --name spare_far \
	  --reason '^FAIL $(SLAB): .* placed standard cells lie more than $(SPARE_DISTANCE) um from every group' \
	  --log $(SPARES_SELFTEST)/far.log -- $(SPARE_SLAB_CHECK) --def $(SPARES_BAD)/far.def \
	  --inserted $(SPARES_BAD)/far.csv --map $(SPARES_SELFTEST)/far_map.csv || status=1; \
	if [ $$status -eq 0 ]; then echo "SPARES SELFTEST PASS: every bad input failed its check"; \
	else echo "SPARES SELFTEST FAIL"; fi; \
	exit $$status

# PICTURES
# Each level's routed cells in grey and its spare cells in red, each drawn with a margin so that it shows at this scale.
.PHONY: spares-image
SPARE_IMAGE = python3 flow/eco/east_map.py --prefix spare_

spares-image: $(CHECK_SLAB_LAYOUT) $(CHECK_TOP_LAYOUT) flow/eco/east_map.py
	$(SPARE_IMAGE) --def $(CHECK_SLAB_DEF) --lef $(CELL_LEFS) $(MACRO_LEFS) --grow 0.6 --area 0 0 155.142 155.52 --scale 5 \
	  --out doc/images/$(SLAB)_spares.png
	$(SPARE_IMAGE) --def $(CHECK_TOP_DEF) --lef $(CELL_LEFS) $(SLAB_LEF) --grow 2 --area 0 0 1331.136 188.63 --scale 1.2 \
	  --out doc/images/$(TOP)_spares.png
