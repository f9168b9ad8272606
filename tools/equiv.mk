# Equivalence check commands

EQUIV_THREADS ?= 4
EQUIV_BUDGET ?= 3600
EQUIV_PYTHON ?= python3

# Reference of a level from the RTL
# $(1): top; $(2): file; $(3): Liberty files; $(4): black boxes; $(5): outputs left out; $(6): sources
equiv_reference = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) $(addprefix --blackbox ,$(4)) \
  $(addprefix --remove-port ,$(5)) --findings $(basename $(2)).findings --threads $(EQUIV_THREADS) -o $(2) $(6)

# The flow's synthesis script again, writing its inner stages to $(1)
# The level's names come from the environment, as in the flow.
equiv_stages_run = SYNTH_THREADS=$(EQUIV_THREADS) EQUIV_STAGES=$(1) EQUIV_SYNTH_SCRIPT=$(SYNTH_SCRIPT) \
  $(SYNTH) tools/equiv/synth_stages.tcl

# Netlist of a layout stage, with the level's names from the environment
equiv_netlist_run = FLOW_THREADS=$(EQUIV_THREADS) $(PNR) $(PNR_FLAGS) tools/equiv/stage_netlist.tcl

# One check
# $(1): working folder; $(2): name; $(3): top; $(4): netlist; $(5): Liberty files; $(6): clocks;
# $(7): inputs held at 0; $(8): outputs left out; $(9): Liberty views of black boxes;
# $(10): a netlist proved before, as the golden in place of the reference
equiv_check = $(EQUIV_PYTHON) tools/equiv/prove.py --tool $(EQUIV) --work $(1) --name $(2) --top $(3) \
  --netlist $(4) $(addprefix --golden-netlist ,$(10)) $(addprefix --lib ,$(5)) $(addprefix --box-liberty ,$(9)) \
  $(addprefix --clock ,$(6)) \
  $(foreach input,$(7),--constant $(input)=0) $(addprefix --remove-port ,$(8)) \
  --threads $(EQUIV_THREADS) --budget $(EQUIV_BUDGET)

# Faulty copy of a netlist or an RTL file
# $(1): netlist or rtl; $(2): source; $(3): copy
equiv_mutate = $(EQUIV_PYTHON) tools/equiv/mutate.py $(1) $(2) $(3)

# Plain synthesis of a unit for a check between two versions of its RTL
# $(1): top; $(2): netlist; $(3): Liberty files; $(4): sources
equiv_synth_unit = $(SYNTH) --top $(1) $(addprefix --lib ,$(3)) --threads $(EQUIV_THREADS) --same-polarity -o $(2) $(4)

# Run a job file in its working folder, with the inputs in its in/; the checker refuses linked paths
# $(1): working folder; $(2): job file, copied there; $(3): Liberty files; $(4): name of the check
equiv_job = work=$$(realpath $(1)); libs=$$(printf "'%s', " $$(realpath $(3)) | sed 's/, $$//'); \
  sed -e "s|@LIBERTY@|[$$libs]|" -e "s|@NAME@|$(4)|g" -e "s|@THREADS@|$(EQUIV_THREADS)|" -e "s|@BUDGET@|$(EQUIV_BUDGET)|" \
  $(2) > $$work/$(4).yaml && cd $$work && $(EQUIV) --config $(4).yaml > $(4).out 2>&1
