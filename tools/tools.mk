# Tools of the flow

THREADS ?= 8
PDK_ROOT ?= /opt/pdk
export PDK_ROOT THREADS

# Synthesis
# Arguments: file list, constraints, output folder.
SYNTH = gatesyn
SYNTH_RUN = $(SYNTH) tools/synth.tcl

# Place and route
# Each stage script is run in batch and reads its settings from the environment.
PNR = laypnr
PNR_RUN = $(PNR) -exit -no_init -no_splash -threads $(THREADS)

# Simulation
SIM = poppy
SIM_RUN = $(SIM) sim --threads $(THREADS)

# Bench simulation of the RTL
# Arguments: cell and SRAM models, the RTL, the bench and any bound monitor,
# then the bench's plusargs.
BENCH_SIM = $(SIM_RUN) -DFUNCTIONAL --timescale 1ns/1ps --top rss_chip_tb

# Override of a bench top parameter, followed by NAME=VALUE
BENCH_PARAMETER = -G

# Definition of a bench macro, followed by its name
BENCH_DEFINE = -D

# Equivalence
# Arguments: work folder, netlist, synthesis stages, file list.
EQUIV = eqcheck
EQUIV_RUN = SYNTH=$(SYNTH) EQUIV=$(EQUIV) bash tools/equiv.sh

# Placement settings
# Sourced by flow/3_place.tcl, which adds the options that it sets to global
# placement.
PLACEMENT_HOOK = tools/placement_settings.tcl

# Repair settings
# Sourced by flow/4_cts.tcl before the first timing repair; the design keeps
# them for the later stages.
REPAIR_HOOK = tools/repair_settings.tcl

# Estimate of global routes from the extraction rules
# Sourced by scripts/route_estimate_table.tcl for its third pricing; the
# layout stages do not read it.
ESTIMATE_RULES_HOOK = tools/estimate_rules.tcl
