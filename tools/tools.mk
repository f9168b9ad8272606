# Tool commands for the make flow

# simulator, four-state, compiles and runs at once
SIM ?= poppy sim
SIM_FLAGS ?= --seed 1
SIM_THREADS ?= --threads 4 --build-threads 4

# simulator in two-state compiled mode, with Verilator's options
SIM_COMPILED ?= poppy verilate

# synthesis
SYNTH ?= gatesyn
SYNTH_THREADS ?= 8

# placement and routing, OpenROAD command language
PNR ?= laypnr
PNR_FLAGS ?= -exit -no_init
PNR_THREADS ?= 8

# equivalence
EQUIV ?= eqcheck

# run a file list in the four-state simulator: $(call sim_run,FILE_LIST,TOP,PLUSARGS)
sim_run = $(SIM) $(SIM_FLAGS) -f $(1) --top $(2) $(3)

# synthesis of one level by its script; the level's names come from the environment
SYNTH_SCRIPT ?= tools/synth.tcl
synth_run = $(SYNTH) $(SYNTH_SCRIPT)

# layout scripts: $(PNR) $(PNR_FLAGS) SCRIPT, with hooks for the tool's own commands
FLOW_HOOKS ?= tools/hooks

# compile a file list in the two-state simulator: $(call sim_compile,FILE_LIST,TOP,FOLDER,JOBS)
sim_compile = $(SIM_COMPILED) --binary --timing -j $(4) -Wno-fatal -f $(1) --top-module $(2) -Mdir $(3)

# show synthesis's line on the clock it reached: $(call synth_summary,LOG)
synth_summary = grep -h 'FLOW-040' $(1)
