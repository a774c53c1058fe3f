# CONTENT STAMPS
# Every stage output depends on a stamp in its build folder. The stamp lists the hash of each source file that the
# stage reads and the value of each make variable that feeds it, and it is rewritten only when that list changes.
# A fresh checkout, whose sources are all newer than build/, therefore reruns no stage. A stage is stamped so:
#
#   $(SLAB_BUILD)/floorplan/floorplan.stamp: STAMP_FILES = $(SLAB_FUNC_SDC) flow/slab/floorplan.tcl
#   $(SLAB_BUILD)/floorplan/floorplan.stamp: STAMP_VARIABLES = SLAB_UTILIZATION $(KIT_SETTINGS)
#
#   $(SLAB_BUILD)/floorplan/$(SLAB).odb: $(SLAB_BUILD)/synth/$(SLAB).v $(SLAB_BUILD)/floorplan/floorplan.stamp
#   	(recipe of the stage)
#
#   STAGE_OUTPUTS += $(SLAB_BUILD)/floorplan/$(SLAB).odb
#
# Outputs of an earlier stage stay ordinary prerequisites, because their dates move only when that stage reruns. The
# stamp goes last among the prerequisites, so that $< still names the stage's input. A file of STAMP_FILES that
# cannot be read stops make. The text of the recipe is not stamped, so a setting that may change belongs in a
# variable named in STAMP_VARIABLES. When a stamp changes, make names the files and variables that differ.
.PHONY: FORCE stamps-adopt
FORCE:

# The stamp is written while make expands the recipe, which is then a bare '+'. The '+' lets a dry run (make -n) and
# make --touch write stamps too, so that a dry run prints only the stages that would run. A dry run keeps the list
# that it replaced, and undoing the change puts that list back with its old date, so the stage is not planned again.
stamp_dry_run = $(findstring n,$(firstword -$(MAKEFLAGS)))$(findstring q,$(firstword -$(MAKEFLAGS)))
stamp_base = $$(test -e $@.kept && echo $@.kept || echo $@)
stamp_values = $(file >$@.next)$(foreach name,$(STAMP_VARIABLES),$(file >>$@.next,$(name) = $($(name))))

stamp_write = $(shell mkdir -p $(@D))$(stamp_values)$(shell \
  $(if $(strip $(STAMP_FILES)),sha256sum $(STAMP_FILES) >> $@.next || exit 1;) \
  if cmp -s $@.next $@; then \
    rm -f $@.next $(if $(stamp_dry_run),,$@.kept); \
  elif cmp -s $@.next $@.kept; then \
    mv -f $@.kept $@ && rm -f $@.next; \
  else \
    test -e $@ && echo "$@: changed" $$(grep -v -x -F -f $(stamp_base) $@.next | awk '{ print $$2 == "=" ? $$1 : $$2 }') >&2; \
    $(if $(stamp_dry_run),test -e $@.kept || ! test -e $@ || mv -f $@ $@.kept,rm -f $@.kept); \
    mv -f $@.next $@; \
  fi)$(if $(filter 0,$(.SHELLSTATUS)),,$(error $@: an input cannot be read))

%.stamp: FORCE
	+$(if $(STAMP_FILES)$(STAMP_VARIABLES),,$(error $@: neither STAMP_FILES nor STAMP_VARIABLES is set))$(stamp_write)

# ADOPTION
# A build folder made before the stamps holds outputs without stamps, so every stage would rerun once. Run
# make stamps-adopt once on such a folder: it writes every stamp and touches the outputs that exist in the order of
# the stages (make --touch), without running any stage. Outputs that do not exist are left out.
STAGE_OUTPUTS =

stamps-adopt:
	$(MAKE) --touch $(foreach output,$(STAGE_OUTPUTS),$(if $(wildcard $(output)),$(output),--old-file=$(output)))
