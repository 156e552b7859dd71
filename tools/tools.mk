# Tools and their command lines, included by the top Makefile

FLOW_HOME ?= /opt/orfs/flow
PLATFORM_ASAP7 ?= $(FLOW_HOME)/platforms/asap7
export ASAP7_LIB_DIR ?= $(PLATFORM_ASAP7)/lib/NLDM
export ASAP7_LEF_DIR ?= $(PLATFORM_ASAP7)/lef

# synthesis: gatesyn, slow corner, four threads (set in the script)
SYNTH_TOOL ?= gatesyn
SYNTHESIZE = $(SYNTH_TOOL) tools/synth.tcl
SYNTH_VERSION = $(SYNTH_TOOL) --version

# place and route: laypnr, which takes OpenROAD's command line and Tcl
PNR_TOOL ?= laypnr
PNR_THREADS ?= 4
PNR = $(PNR_TOOL) -no_init -no_splash -exit -threads $(PNR_THREADS)
PNR_VERSION = $(PNR_TOOL) -version

# simulation: Poppy, four-state
SIM_TOOL ?= poppy
SIMULATE = $(SIM_TOOL) sim
SIM_VERSION = $(SIM_TOOL) --version

# equivalence: eqcheck, driven by a job file
EQUIV_TOOL ?= eqcheck
EQUIV = $(EQUIV_TOOL) --config
EQUIV_VERSION = $(EQUIV_TOOL) --version
