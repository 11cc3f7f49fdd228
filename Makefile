# Madaripuro-RSS build

include tools/tools.mk
include tools/scan.mk
include tools/xcheck.mk

SHELL := bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.PHONY: synth floorplan place layout early equiv bench ci signoff clean FORCE

TOP = rss_chip
MODES = func bist shift

# Speed grade
# The one layout is closed at the speed grade's 7.5 ns and signed off under
# both grades. GRADE picks the configuration, design file and core period of
# every sign-off step: 133 (rss_chip_133, 7.5 ns, the default) or 116
# (rss_chip, 8.62 ns). Synthesis and the layout stages always take
# LAYOUT_PERIOD. The constraints read the period from RSS_CORE_PERIOD.
LAYOUT_PERIOD = 7.5
GRADE ?= 133
grade_name_133 = $(TOP)_133
grade_name_116 = $(TOP)
grade_period_133 = 7.5
grade_period_116 = 8.62
GRADE_NAME = $(grade_name_$(GRADE))
RSS_CORE_PERIOD := $(grade_period_$(GRADE))
ifeq ($(RSS_CORE_PERIOD),)
$(error GRADE must be 133 or 116)
endif
export RSS_CORE_PERIOD
SDC = $(wildcard constraints/*.sdc)
SIGNOFF_OUT = build/signoff
json = $(shell python3 -c 'import json; print(*(json.load(open("design.json"))$(1) or []))' 2>/dev/null)
RTL := $(call json,["files"])
INCLUDES := $(call json,["inc"])
HEADERS = $(if $(INCLUDES),$(shell find $(INCLUDES) -maxdepth 1 -type f))

# Stage stamps
# A stage reruns when the content of its inputs or its command changes, not
# when a file is only touched. Its stamp holds a hash of both and is rewritten
# only when that hash changes. Stamps are hashed even under make -n and -q,
# so that a dry run lists only the stages that would really run. A dry run
# writes no stamp: it names each stamp that would change instead, and make -q
# fails on it. Under KEEP_LAYOUT=1 a layout stamp that would change stops
# the step, and is not written either.
make_flags := $(firstword -$(MAKEFLAGS))
DRY_RUN := $(if $(findstring n,$(make_flags)),n,$(if $(findstring q,$(make_flags)),q))
define stamp
+@mkdir -p $(@D); \
if ! { echo '$(2)'; sha256sum $(filter-out FORCE,$(1)); } $(if $(DRY_RUN),2> /dev/null) | sha256sum > $@.next; then \
  rm -f $@.next; [ -n "$(DRY_RUN)" ] || exit 1; \
  echo "dry run: $@ would be written once its inputs are made"; [ $(DRY_RUN) = n ]; \
elif cmp -s $@.next $@; then \
  rm $@.next; \
elif [ -n "$(DRY_RUN)" ]; then \
  rm $@.next; echo "dry run: $@ would change, so the step that it guards would run"; [ $(DRY_RUN) = n ]; \
elif [ -n "$(if $(KEEP_LAYOUT),$(filter $(SYNTH_DIR)/% $(FLOW_DIR)/%,$@))" ] && [ -f $@ ]; then \
  rm $@.next; echo "$@: its inputs have changed while the layout is kept as built for sign-off"; exit 1; \
else \
  mv $@.next $@; \
fi
endef

# Run a step into its log, and show the end of the log if it fails
logged = $(1) > $(2) 2>&1 || { tail -n 40 $(2); echo "failed: see $(2)"; exit 1; }

# Move a step's files into place
# A step writes into a folder of its own, whose files are renamed into place
# only when it has ended well. A stopped or failed step thus leaves the last
# good files, which other steps may be reading, and make deletes none. The
# files of $(1) go into $(2), and file $(3) goes last, since make dates the
# step by it.
publish = shopt -s dotglob nullglob; \
  for path in $(1)/*; do \
    target=$(2)/$$(basename $$path); \
    if [ $$target = $(2)/$(3) ]; then continue; fi; \
    if [ -d $$path ]; then rm -rf $$target; fi; \
    mv -f $$path $$target; \
  done; \
  mv -f $(1)/$(3) $(2)/$(3); \
  rmdir $(1)

# Keep the layout during sign-off
# The sign-off steps run with KEEP_LAYOUT=1, under which a layout product
# that would be made again stops the step rather than change the layout
# under a sign-off that has already read it.
layout_kept = $(if $(KEEP_LAYOUT),echo "$@: its inputs have changed while the layout is kept as built for sign-off"; exit 1; )

# Synthesis
SYNTH_DIR = build/synth
FILE_LIST = $(SYNTH_DIR)/$(TOP).f
NETLIST = $(SYNTH_DIR)/$(TOP).synth.v
SYNTH_PARTIAL = $(SYNTH_DIR)/synth.partial

synth: $(NETLIST)

$(FILE_LIST): design.json
	@mkdir -p $(@D)
	@printf '%s\n' $(INCLUDES:%=+incdir+%) $(RTL) > $@

$(SYNTH_DIR)/inputs.sha: $(FILE_LIST) $(RTL) $(HEADERS) tools/synth.tcl $(SDC) FORCE
	$(call stamp,$^,$(SYNTH_RUN) $(LAYOUT_PERIOD))

$(NETLIST): $(SYNTH_DIR)/inputs.sha
	@$(layout_kept)echo "synth: $(TOP) from $(words $(RTL)) files"
	@rm -rf $(SYNTH_PARTIAL)
	@$(call logged,RSS_CORE_PERIOD=$(LAYOUT_PERIOD) $(SYNTH_RUN) $(FILE_LIST) constraints/$(TOP)_func.sdc $(SYNTH_PARTIAL),$(SYNTH_DIR)/synth.log)
	@$(call publish,$(SYNTH_PARTIAL),$(SYNTH_DIR),$(@F))
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log || true

# Layout stages
# Each stage is one script flow/N_name.tcl that the router runs in batch, in
# the order of N. It reads RSS_NETLIST (the synthesized netlist), RSS_IN (the
# database of the stage before), RSS_SDC (the functional constraints) and
# RSS_THREADS, and writes RSS_OUT, a database, with a DEF of the same stem:
#   flow/2_floorplan.tcl  netlist                    -> build/flow/2_floorplan.odb
#   flow/3_place.tcl      build/flow/2_floorplan.odb -> build/flow/3_place.odb
# Its reports and parasitics take the same stem. RSS_OUT lies in the stage's
# folder build/flow/N_name.partial, whose files are moved into build/flow
# when the stage has ended well.
# Other scripts in flow/ are shared by the stages, and a change to them reruns
# every stage. The ECO stage, flow/7_eco.tcl, is not in the chain: it changes
# the routed base by the change lists in eco/ (make/eco.mk).
FLOW_DIR = build/flow
STAGES := $(sort $(basename $(notdir $(wildcard flow/[2-6]_*.tcl))))
FLOW_SHARED = $(filter-out $(STAGES:%=flow/%.tcl) flow/7_eco.tcl,$(wildcard flow/*.tcl))
# Extraction
# The layout stages, the ECO and the correlation extract with OpenROAD's
# extractor, as sign-off does, through scripts/write_parasitics.tcl.
FLOW_EXTRACTION = scripts/write_parasitics.tcl scripts/clock_arrivals.tcl
export RSS_EXTRACT_RUN = openroad -exit -no_init -no_splash -threads $(THREADS)
FLOW_ENV = RSS_NETLIST=$(NETLIST) RSS_SDC=constraints/$(TOP)_func.sdc RSS_CORE_PERIOD=$(LAYOUT_PERIOD) RSS_THREADS=$(THREADS) RSS_PLACEMENT_HOOK=$(PLACEMENT_HOOK) RSS_REPAIR_HOOK=$(REPAIR_HOOK)
BASE = $(FLOW_DIR)/$(lastword $(STAGES))

# Layout thread count
# A stage's stamp hashes its command, which names the thread count, because
# the router's result may depend on it. The count that the layout in
# build/flow was made with is kept in build/flow/threads, and synthesis, the
# stages and their checks, the ECO stage and the GDS take that count whatever
# THREADS says. Another THREADS thus sets only the other steps and reruns no
# stage. LAYOUT_THREADS=N gives the count of a new layout, and needs
# REBUILD=1 where build/flow holds one made at another count.
LAYOUT_THREADS_FILE = $(FLOW_DIR)/threads
requested_threads := $(THREADS)
built_threads := $(shell cat $(LAYOUT_THREADS_FILE) 2> /dev/null)
layout_threads_given := $(filter-out undefined,$(origin LAYOUT_THREADS))
ifeq ($(layout_threads_given),)
LAYOUT_THREADS := $(or $(built_threads),$(THREADS))
endif
$(SYNTH_DIR)/% $(FLOW_DIR)/%: override THREADS = $(LAYOUT_THREADS)

# Check the count before any stage, and keep it
# Stamps made before the count was kept have no record of it, so the count
# must then be given.
$(LAYOUT_THREADS_FILE): FORCE
	+@if [ -z "$(built_threads)" ] && [ -z "$(layout_threads_given)$(REBUILD)" ] && ls $(FLOW_DIR)/[2-7]_*.sha > /dev/null 2>&1; then \
	  echo "layout: $(FLOW_DIR) holds stage stamps but not the thread count that they were made with"; \
	  echo "layout: give LAYOUT_THREADS=N with that count, or REBUILD=1 to lay out again at $(LAYOUT_THREADS) threads"; \
	  exit 1; \
	fi
	+@if [ -n "$(built_threads)" ] && [ "$(built_threads)" != "$(LAYOUT_THREADS)" ] && [ -z "$(REBUILD)" ]; then \
	  echo "layout: $(FLOW_DIR) was laid out at $(built_threads) threads, and LAYOUT_THREADS=$(LAYOUT_THREADS) would run every stage again"; \
	  echo "layout: add REBUILD=1 to do so, or leave LAYOUT_THREADS out to keep the layout"; \
	  exit 1; \
	fi
	+@if [ "$(built_threads)" != "$(LAYOUT_THREADS)" ] && [ -z "$(DRY_RUN)" ]; then mkdir -p $(@D); echo $(LAYOUT_THREADS) > $@; fi
	+@if [ "$(requested_threads)" != "$(LAYOUT_THREADS)" ] && [ -z "$(KEEP_LAYOUT)" ]; then \
	  echo "layout: the stages run at LAYOUT_THREADS=$(LAYOUT_THREADS), and THREADS=$(requested_threads) sets the other steps"; \
	fi

# Layout variant
# VARIANT=base, the release, signs off the routed base, and VARIANT=eco the
# metal-only ECO of it with the ECO configuration, which judges the standard
# grade.
VARIANT ?= base
ECO_STAGE = $(FLOW_DIR)/7_eco
FINAL = $(if $(filter eco,$(VARIANT)),$(ECO_STAGE),$(BASE))
BASE_CONFIG = signoff/$(GRADE_NAME).toml
CONFIG = $(if $(filter eco,$(VARIANT)),signoff/$(TOP)_eco.toml,$(BASE_CONFIG))
SIGNOFF_RUN_DIR = $(SIGNOFF_OUT)/$(GRADE_NAME)$(if $(filter eco,$(VARIANT)),_eco)
PLACED = $(FLOW_DIR)/3_place
PLACED_NETLIST = $(PLACED).v

floorplan: $(FLOW_DIR)/2_floorplan.odb
place: $(PLACED).checked
layout: $(FINAL).odb

# Rules of stage $(1), which reads the database of stage $(2) if there is one
define stage_rules
$(FLOW_DIR)/$(1).sha: $(if $(2),$(FLOW_DIR)/$(2).odb,$(NETLIST)) flow/$(1).tcl $$(FLOW_SHARED) $$(FLOW_EXTRACTION) $$(PLACEMENT_HOOK) $$(REPAIR_HOOK) $$(SDC) FORCE \
    | $$(LAYOUT_THREADS_FILE)
	$$(call stamp,$$^,$$(PNR_RUN) $$(FLOW_ENV))

$(FLOW_DIR)/$(1).odb: $(FLOW_DIR)/$(1).sha
	@$$(layout_kept)echo "$(1): $$@"
	@rm -rf $(FLOW_DIR)/$(1).partial
	@mkdir -p $(FLOW_DIR)/$(1).partial
	@$$(call logged,$$(FLOW_ENV) RSS_IN=$(if $(2),$(FLOW_DIR)/$(2).odb) RSS_OUT=$(FLOW_DIR)/$(1).partial/$(1).odb \
	  $$(PNR_RUN) flow/$(1).tcl,$(FLOW_DIR)/$(1).log)
	@$$(call publish,$(FLOW_DIR)/$(1).partial,$(FLOW_DIR),$(1).odb)
endef

# Chain each stage to the one before it
chain = $(if $(word 2,$(1)),$(eval $(call stage_rules,$(word 2,$(1)),$(word 1,$(1))))$(call chain,$(wordlist 2,$(words $(1)),$(1))))
$(eval $(call stage_rules,$(firstword $(STAGES)),))
$(call chain,$(STAGES))

# Global routes alone
# The routing stage stops at its repaired global routes, so that a change is
# judged before detailed routing. The worst slack of each path class is
# printed for setup at the slow corner and hold at the fast one.
GLOBAL_ROUTES = $(FLOW_DIR)/5_route_global
global_tables = $(foreach mode,$(MODES),$(mode)=$(GLOBAL_ROUTES).$(mode)_$(1).tsv)
.PHONY: route-global

route-global: $(FLOW_DIR)/4_cts.odb
	@echo "route-global: $(GLOBAL_ROUTES).odb"
	@$(call logged,$(FLOW_ENV) RSS_IN=$(FLOW_DIR)/4_cts.odb RSS_OUT=$(GLOBAL_ROUTES).odb RSS_GLOBAL_ONLY=1 \
	  $(PNR_RUN) flow/5_route.tcl,$(GLOBAL_ROUTES).log)
	@grep -h '^Route' $(GLOBAL_ROUTES).log
	@python3 scripts/path_classes.py $(call global_tables,slow)
	@python3 scripts/path_classes.py --side min $(call global_tables,fast)

# Placement checks
# Each mode is checked for unconstrained endpoints and constraints that match
# nothing, and the layout for illegal macros and unconnected supplies. The
# functional run also writes the placed netlist. The floorplan check also
# holds the stitched scan chains to their targets, and leaves them out, saying
# so, when SCAN_CHAINS is set to unstitched.
SCAN_CHAINS = stitched

$(PLACED).check.sha: $(PLACED).odb scripts/check_place.tcl scripts/check_floorplan.tcl $(SDC) FORCE | $(LAYOUT_THREADS_FILE)
	$(call stamp,$^,$(PNR_RUN) $(SCAN_CHAINS))

$(PLACED).checked: $(PLACED).check.sha
	@$(layout_kept)rm -f $(PLACED_NETLIST).partial
	@for mode in $(MODES); do \
	  echo "check: $(PLACED).odb in mode $$mode"; \
	  netlist=$$([ $$mode = func ] && echo $(PLACED_NETLIST).partial || true); \
	  $(call logged,RSS_IN=$(PLACED).odb RSS_MODE=$$mode RSS_SDC=constraints/$(TOP)_$$mode.sdc \
	    RSS_OUT=$$netlist $(PNR_RUN) scripts/check_place.tcl,$(PLACED).check_$$mode.log); \
	  grep -h '^check_place:' $(PLACED).check_$$mode.log; \
	done
	@echo "check: floorplan and scan targets, chains $(SCAN_CHAINS)"
	@$(call logged,RSS_IN=$(PLACED).odb RSS_CHAINS=$(SCAN_CHAINS) $(PNR_RUN) scripts/check_floorplan.tcl,$(PLACED).floorplan.log)
	@grep -h '^PASS\|^FAIL\|^Check' $(PLACED).floorplan.log || true
	@mv -f $(PLACED_NETLIST).partial $(PLACED_NETLIST)
	@touch $@

$(PLACED_NETLIST): $(PLACED).checked

# Early sign-off of the placed layout
early: $(PLACED).checked
	signoff run $(BASE_CONFIG) --early $(PLACED).def -j $(THREADS) --out $(SIGNOFF_RUN_DIR).early

# Equivalence of the placed netlist with the RTL
EQUIV_DIR = $(SYNTH_DIR)/equiv

equiv: $(EQUIV_DIR)/proved

$(EQUIV_DIR)/inputs.sha: $(PLACED_NETLIST) $(NETLIST) $(FILE_LIST) $(RTL) tools/equiv.sh FORCE
	$(call stamp,$^,$(EQUIV_RUN))

$(EQUIV_DIR)/proved: $(EQUIV_DIR)/inputs.sha
	$(EQUIV_RUN) $(EQUIV_DIR)/work $(PLACED_NETLIST) $(SYNTH_DIR)/stages $(FILE_LIST)
	@touch $@

# Testbench on the RTL
# bench runs the grade's bench, coverage and mutants; bench-grades runs the
# design check and bench of both grades.
.PHONY: bench-grades
bench:
	signoff run $(BASE_CONFIG) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(SIGNOFF_RUN_DIR).bench

bench-grades:
	@for grade in 133 116; do \
	  $(MAKE) --no-print-directory bench-grade GRADE=$$grade || exit 1; \
	done

.PHONY: bench-grade
bench-grade:
	signoff run $(BASE_CONFIG) --only design,bench -j $(THREADS) --out $(SIGNOFF_RUN_DIR).design

# Continuous integration
ci: bench bench-grades bench-g16 place early equiv scan scan-case xcheck xcheck-case check-wide-space-case

# Full sign-off of the last stage's layout
# Each step runs in a make of its own even when one before it fails, so that
# one call gives every figure, and the call fails if any step failed. The
# steps run with KEEP_LAYOUT=1. The BIST case reruns power and IR drop on the
# bench's BIST run, with all eleven macros active.
SIGNOFF_STEPS = signoff-run worst-paths worst-paths-case correlate correlate-case path-classes path-classes-case signoff-bist-power check-layout check-layout-case check-wide-space check-wide-space-case reset-arcs reset-arcs-case scan-routed xcheck-routed \
  fill-timing fill-timing-case handoff handoff-case handoff-compare handoff-compare-case eco-case
SIGNOFF_LAYOUT = place equiv gds
FAILED_DIR = $(SIGNOFF_OUT)/failed
.PHONY: $(SIGNOFF_STEPS)

# Run steps $(2) under grade $(1), and list each one that fails in
# $(FAILED_DIR)/$(1)
# These lines run under make -n as well, so that the steps' own dry runs are
# shown, but then they list nothing.
failed_list = $(if $(DRY_RUN),/dev/null,$(FAILED_DIR)/$(1))
run_steps = mkdir -p $(FAILED_DIR); \
  for step in $(2); do \
    echo "signoff $(1): $$step"; \
    $(MAKE) --no-print-directory $$step GRADE=$(1) KEEP_LAYOUT=1 || echo $$step >> $(failed_list); \
  done

# Name every failed step of grades $(1) with its grade, and fail if there is one
failed_steps = failed=$$(for grade in $(1); do \
    [ ! -f $(FAILED_DIR)/$$grade ] || awk -v grade=$$grade '{print $$0 " (" grade ")"}' $(FAILED_DIR)/$$grade; \
  done | paste -sd ',' | sed 's/,/, /g'); \
  if [ -n "$$failed" ]; then echo "$(2): failed: $$failed"; exit 1; fi; \
  echo "$(2): every step passed"

signoff: $(SIGNOFF_LAYOUT)
	@rm -f $(FAILED_DIR)/$(GRADE)
	+@$(call run_steps,$(GRADE),$(SIGNOFF_STEPS))
	@$(call failed_steps,$(GRADE),signoff)

# Sign-off of both grades
# The layout is made once, one step at a time whatever make -j says, and the
# steps of both grades then run on it: 133 first, then 116. With make -j2 the
# sign-off run of 116 goes beside that of 133 and beside its steps, each at
# THREADS jobs. The other steps run one grade at a time, because the layout
# checks, the scan and four-state simulations and the ECO cases write to the
# same folders in both grades. RECORD=1 keeps the two sign-off runs apart as
# well, since both rewrite runs/signoff.csv.
SIGNOFF_GRADES = 133 116
grade_of = $(lastword $(subst -, ,$@))
.PHONY: signoff-grades grades-layout $(SIGNOFF_GRADES:%=grade-run-%) $(SIGNOFF_GRADES:%=grade-steps-%)

ifneq ($(filter signoff-grades,$(MAKECMDGOALS)),)
ifeq ($(VARIANT),eco)
$(error signoff-grades signs off the routed base, and the ECO variant has one configuration: use make signoff VARIANT=eco)
endif
endif

signoff-grades: grade-steps-116
	@$(call failed_steps,$(SIGNOFF_GRADES),signoff-grades)

grades-layout:
	@rm -rf $(FAILED_DIR)
	+@$(MAKE) --no-print-directory -j1 $(SIGNOFF_LAYOUT)
	@echo "signoff-grades: layout made at LAYOUT_THREADS=$(LAYOUT_THREADS), sign-off at THREADS=$(THREADS)"

# Run the sign-off command of each grade
grade-run-133 grade-run-116: grades-layout
grade-run-116: $(if $(RECORD),grade-run-133)
grade-run-133 grade-run-116:
	+@$(call run_steps,$(grade_of),$(filter signoff-run,$(SIGNOFF_STEPS)))

# Run the other steps of each grade after its sign-off run
grade-steps-133: grade-run-133
grade-steps-116: grade-steps-133 grade-run-116
grade-steps-133 grade-steps-116:
	+@$(call run_steps,$(grade_of),$(filter-out signoff-run,$(SIGNOFF_STEPS)))

# RECORD=1 writes the run's main figures to runs/signoff.csv for the record.
signoff-run:
	signoff run $(CONFIG) -D layout=$(FINAL) -j $(THREADS) $(if $(RECORD),--record) --out $(SIGNOFF_RUN_DIR)

signoff-bist-power:
	signoff run $(CONFIG) -D layout=$(FINAL) -D workload=test=bist -D power_mode=bist --only power,ir \
	  -j $(THREADS) --out $(SIGNOFF_RUN_DIR).bist_power

scan-routed:
	@$(MAKE) --no-print-directory scan scan-case SCAN_STAGE=$(notdir $(FINAL))

xcheck-routed:
	@$(MAKE) --no-print-directory xcheck XCHECK_NETLIST=$(FINAL).v

# GDS and layout picture
# The last stage's DEF is merged with the kit's cell, pad and SRAM layouts.
# The kit's seal ring and metal fill then go into the top cell. The project's
# own fill adds Activ and GatPoly in place of the kit's, which is too slow for
# this die, and more metal where an 800 um window is short. All fill is then
# cut out of the monitor corner. Links under the names that the sign-off
# configuration reads by default point at the last stage's DEF and GDS. The
# steps write into build/flow/N_name.gds.partial, and the GDS is moved into
# place when they have all ended well.
KLAYOUT = klayout
KIT_KLAYOUT = PDK=ihp-sg13g2 KLAYOUT_PATH=$(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout $(KLAYOUT) -n sg13g2 -zz
KIT_SCRIPTS = $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/scripts
HANDOFF = $(FLOW_DIR)/6_final
die_size = awk '/^UNITS/ {unit = $$4} /^DIEAREA/ {print ($$7 - $$3) / unit, ($$8 - $$4) / unit; exit}' $(1)

.PHONY: gds picture

gds: $(FINAL).gds $(HANDOFF).links
picture: $(FINAL).png

# The kit's seal-ring script hands its width to the ring's Y axis and its
# height to the X axis, so the die's height goes in as the width.
SEAL_SIZE = -rd width=$$height -rd height=$$width

# Rules of the GDS of layout $(1)
define gds_rules
$(1).gds.sha: $(1).odb scripts/write_gds.py scripts/fill_density.py scripts/clear_keepout.py FORCE
	$$(call stamp,$$^,$$(KIT_KLAYOUT) $$(KIT_SCRIPTS) $$(SEAL_SIZE))

$(1).gds: $(1).gds.sha
	@$$(layout_kept)echo "gds: $$@"
	@rm -rf $(1).gds.partial
	@mkdir -p $(1).gds.partial
	@$$(call logged,$$(KLAYOUT) -zz -r scripts/write_gds.py -rd def=$(1).def -rd gds=$(1).gds.partial/$(notdir $(1)).merged.gds,$(1).gds.log)
	@read width height < <($$(call die_size,$(1).def)); \
	  $$(call logged,$$(KIT_KLAYOUT) -r $$(KIT_SCRIPTS)/sealring.py -rd input=$(1).gds.partial/$(notdir $(1)).merged.gds \
	    $$(SEAL_SIZE) -rd output=$(1).gds.partial/$(notdir $(1)).sealed.gds,$(1).seal.log)
	@$$(call logged,$$(KIT_KLAYOUT) -r $$(KIT_SCRIPTS)/filler.py -rd output_file=$(1).gds.partial/$(notdir $(1)).filled.gds -rd no_activ \
	  $(1).gds.partial/$(notdir $(1)).sealed.gds,$(1).fill.log)
	@$$(call logged,$$(KLAYOUT) -zz -r scripts/fill_density.py -rd input=$(1).gds.partial/$(notdir $(1)).filled.gds -rd def=$(1).def \
	  -rd output=$(1).gds.partial/$(notdir $(1)).dense.gds,$(1).dense.log)
	@grep -h '^Fill: .* added' $(1).dense.log
	@$$(call logged,$$(KLAYOUT) -zz -r scripts/clear_keepout.py -rd def=$(1).def -rd input=$(1).gds.partial/$(notdir $(1)).dense.gds \
	  -rd output=$(1).gds.partial/$(notdir $(1)).gds,$(1).keepout.log)
	@grep -h '^Keep-out' $(1).keepout.log
	@mv -f $(1).gds.partial/$(notdir $(1)).gds $$@
	@rm -rf $(1).gds.partial
endef

$(eval $(call gds_rules,$(BASE)))
$(eval $(call gds_rules,$(ECO_STAGE)))

# Link the names that the sign-off configuration reads by default
$(HANDOFF).links: $(FINAL).gds
	@if [ $(FINAL) != $(HANDOFF) ]; then for kind in def gds; do \
	  ln -sfn $(notdir $(FINAL)).$$kind $(HANDOFF).$$kind.partial; \
	  mv -fT $(HANDOFF).$$kind.partial $(HANDOFF).$$kind; \
	done; fi
	@touch $@

# Draw the last stage's DEF as it stands
# The picture depends on the DEF alone, so that it never runs a layout stage.
$(FINAL).png: $(FINAL).def scripts/layout_picture.tcl
	@echo "picture: $@"
	@rm -rf $@.partial
	@mkdir -p $@.partial
	@$(call logged,QT_QPA_PLATFORM=offscreen RSS_IN=$(FINAL).def RSS_OUT=$@.partial/$(@F) openroad -exit -no_init -no_splash \
	  scripts/layout_picture.tcl,$(FINAL).png.log)
	@mv -f $@.partial/$(@F) $@
	@rmdir $@.partial

$(BASE).def $(ECO_STAGE).def:
	@echo "$@ is missing: make layout writes it, and the picture never runs a layout stage"; exit 1

clean:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR) $(EQUIV_DIR) $(SIGNOFF_OUT)

FORCE:

# Layout checks and hand-off views
include $(wildcard make/*.mk)
