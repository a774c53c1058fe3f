.PHONY: flat-timing flat-timing-selftest

# FLAT TIMING
# The top and its eight slabs as one netlist, each level with its own final netlist and parasitics. Extraction has
# one rule file on ASAP7, so the same SPEF serves every corner and every mode.
FLAT_BUILD = build/flat
FLAT_MODES = func mbist shift
FLAT_CORNERS = SS TT FF
FLAT_NETLISTS = TOP_NETLIST=build/drr_top/final.v SLAB_NETLIST=build/drr_slab/eco/drr_slab.v
FLAT_TOP_SPEF = build/drr_top/final.func.spef
FLAT_SLAB_SPEF = build/drr_slab/views/drr_slab_SS.spef

# flat_session(mode, corner, sdc, slab spef, folder): one corner in one session, timed, with its one-line summary
define flat_session
rm -f $(5)/$(1).$(2).summary; \
start=$$(date +%s); \
MODE=$(1) CORNER=$(2) FLAT_SDC=$(3) FLAT_DIR=$(5) $(FLAT_NETLISTS) TOP_SPEF=$(FLAT_TOP_SPEF) SLAB_SPEF=$(4) \
  $(LAYOUT) flow/flat_timing.tcl > $(5)/$(1).$(2).log 2>&1 \
  || { echo "flat timing: $(1) $(2) session failed, see $(5)/$(1).$(2).log"; status=1; }; \
echo "flat timing: $(1) $(2) took $$(($$(date +%s) - start)) s"
endef

# flat_table(folder, cells, table): one row per mode.corner cell, and a non-zero exit for a missing or unreadable
# summary or for any negative slack
define flat_table
awk -v folder=$(1) -v cells="$(2)" -v table=$(3) 'BEGIN { \
  format = "%-6s %-6s %13s %13s %13s %13s %10s\n"; \
  printf format, "mode", "corner", "setup WNS ps", "setup TNS ps", "hold WNS ps", "hold TNS ps", "violators" > table; \
  bad = 0; \
  count = split(cells, list, " "); \
  for (k = 1; k <= count; k++) { \
    split(list[k], key, "."); \
    file = folder "/" list[k] ".summary"; \
    line = ""; \
    getline line < file; \
    close(file); \
    fields = split(line, field, " "); \
    readable = fields == 16 && field[1] == key[1] && field[2] == key[2] && field[3] == "setup_wns" && \
      field[5] == "setup_tns" && field[7] == "hold_wns" && field[9] == "hold_tns" && field[11] == "violators"; \
    for (i = 4; readable && i <= 16; i += 2) readable = field[i] ~ /^-?[0-9]+(\.[0-9]+)?$$/; \
    if (!readable) { \
      printf format, key[1], key[2], "missing", "missing", "missing", "missing", "missing" > table; \
      printf "flat timing: %s %s has no readable summary in %s\n", key[1], key[2], file; \
      bad = 1; \
      continue; \
    } \
    printf format, key[1], key[2], field[4], field[6], field[8], field[10], field[12] > table; \
    if (field[4] + 0 < 0) { printf "flat timing: %s %s fails setup by %s ps\n", key[1], key[2], -field[4]; bad = 1 } \
    if (field[8] + 0 < 0) { printf "flat timing: %s %s fails hold by %s ps\n", key[1], key[2], -field[8]; bad = 1 } \
    if (field[12] + 0 > 0) { printf "flat timing: %s %s has %s violating endpoints\n", key[1], key[2], field[12]; bad = 1 } \
  } \
  close(table); \
  exit bad }'
endef

flat-timing:
	mkdir -p $(FLAT_BUILD)
	@status=0; \
	for mode in $(FLAT_MODES); do \
	  for corner in $(FLAT_CORNERS); do \
	    $(call flat_session,$$mode,$$corner,constraints/drr_top.$$mode.sdc,$(FLAT_SLAB_SPEF),$(FLAT_BUILD)); \
	    cat $(FLAT_BUILD)/$$mode.$$corner.summary 2>/dev/null; \
	  done; \
	done; \
	$(call flat_table,$(FLAT_BUILD),$(foreach mode,$(FLAT_MODES),$(addprefix $(mode).,$(FLAT_CORNERS))),$(FLAT_BUILD)/summary.txt) \
	  || status=1; \
	cat $(FLAT_BUILD)/summary.txt; \
	exit $$status

# SEEN TO FAIL
# The slab's parasitics at twice their capacitance must fail setup at SS in functional mode on a path inside a slab,
# while hold still passes. This shows that the flat run times the slab's own wires and that the table check stops on
# a negative slack.
FLAT_SELFTEST = $(FLAT_BUILD)/selftest

flat-timing-selftest:
	mkdir -p $(FLAT_SELFTEST)
	sed 's/^\*C_UNIT 1 PF$$/*C_UNIT 2 PF/' $(FLAT_SLAB_SPEF) > $(FLAT_SELFTEST)/drr_slab_heavy.spef
	grep -q '^\*C_UNIT 2 PF$$' $(FLAT_SELFTEST)/drr_slab_heavy.spef
	@status=0; \
	$(call flat_session,func,SS,constraints/drr_top.func.sdc,$(FLAT_SELFTEST)/drr_slab_heavy.spef,$(FLAT_SELFTEST)); \
	test $$status = 0 || exit 1; \
	if $(call flat_table,$(FLAT_SELFTEST),func.SS,$(FLAT_SELFTEST)/summary.txt) > $(FLAT_SELFTEST)/check.txt; then \
	  echo "flat timing selftest: FAIL, the check passed heavy slab wires"; exit 1; \
	fi; \
	cat $(FLAT_SELFTEST)/summary.txt $(FLAT_SELFTEST)/check.txt; \
	grep -q '^flat timing: func SS fails setup by' $(FLAT_SELFTEST)/check.txt \
	  && ! grep -q 'fails hold\|no readable summary' $(FLAT_SELFTEST)/check.txt \
	  && sed -n '/^worst setup paths/{n;p;}' $(FLAT_SELFTEST)/func.SS.rpt | grep -q -- '-> g_slab\[[0-9]*\]\.u_slab/' \
	  || { echo "flat timing selftest: FAIL, the check stopped for another reason"; exit 1; }; \
	echo "flat timing selftest: PASS, heavy slab wires fail setup inside a slab and hold still passes"
