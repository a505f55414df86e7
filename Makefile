TOP := genoa_lre
BUILD := build/$(TOP)
LAYOUT := $(BUILD)/layout

include tools/tools.mk

RTL := $(shell python3 scripts/design_files.py files)
SDC_FUNC := constraints/$(TOP)_func.sdc
SDC_SHIFT := constraints/$(TOP)_shift.sdc
SDC_FLOW := constraints/$(TOP)_flow.sdc
SDC_ALL := $(wildcard constraints/*.sdc)
FLOW_COMMON := flow/lib/flow.tcl flow/$(TOP)/setup.tcl $(SDC_ALL)
NETLIST := $(BUILD)/synth/$(TOP).v

.PHONY: all test model cases rtl-bench synth floorplan place cts early equiv check-floorplan signoff clean FORCE
.DELETE_ON_ERROR:

all: place

# reference model and generated cases
model:
	python3 -m pytest model -q

cases:
	python3 model/make_cases.py --check

# synthesis
$(BUILD)/synth.inputs: FORCE
	@scripts/stamp $@ $(RTL) $(SDC_FLOW) $(SDC_ALL) tools/synth.tcl tools/tools.mk

$(NETLIST): $(BUILD)/synth.inputs
	mkdir -p $(BUILD)/synth
	$(SYNTH_CMD) -top $(TOP) -sdc $(SDC_FLOW) -out $@ -stages $(BUILD)/synth/stages \
	  $(RTL) > $(BUILD)/synth/synth.log 2>&1 || { tail -20 $(BUILD)/synth/synth.log; exit 1; }

synth: $(NETLIST)

# layout stages; each restarts from the database of the one before
$(LAYOUT)/floorplan.inputs: FORCE
	@scripts/stamp $@ $(NETLIST) $(FLOW_COMMON) flow/$(TOP)/floorplan.tcl flow/$(TOP)/scan_swap.tcl

$(LAYOUT)/floorplan.odb: $(LAYOUT)/floorplan.inputs
	$(call run_layout,floorplan)

$(LAYOUT)/pdn.inputs: FORCE
	@scripts/stamp $@ $(LAYOUT)/floorplan.odb $(FLOW_COMMON) flow/$(TOP)/pdn.tcl

$(LAYOUT)/pdn.odb: $(LAYOUT)/pdn.inputs
	$(call run_layout,pdn)

$(LAYOUT)/place.inputs: FORCE
	@scripts/stamp $@ $(LAYOUT)/pdn.odb $(FLOW_COMMON) flow/$(TOP)/place.tcl flow/$(TOP)/scan_stitch.tcl

$(LAYOUT)/place.odb: $(LAYOUT)/place.inputs
	$(call run_layout,place)

$(LAYOUT)/cts.inputs: FORCE
	@scripts/stamp $@ $(LAYOUT)/place.odb $(FLOW_COMMON) flow/$(TOP)/cts.tcl

$(LAYOUT)/cts.odb: $(LAYOUT)/cts.inputs
	$(call run_layout,cts)

define run_layout
	mkdir -p $(LAYOUT)
	LAYOUT_DIR=$(abspath $(LAYOUT)) NETLIST=$(abspath $(NETLIST)) SDC=$(abspath $(SDC_FLOW)) \
	  $(PNR_CMD) flow/$(TOP)/$(1).tcl > $(LAYOUT)/$(1).log 2>&1 || { tail -30 $(LAYOUT)/$(1).log; exit 1; }
endef

floorplan: $(LAYOUT)/pdn.odb
place: $(LAYOUT)/place.odb
cts: $(LAYOUT)/cts.odb

clean:
	rm -rf $(BUILD)
