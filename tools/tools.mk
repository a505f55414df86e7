TOOL_THREADS ?= 4
EQUIV_BUDGET ?= 1200

KIT_CELLS := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd
KIT_SRAMS := $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros
SLOW_CELL_LIB := $(KIT_CELLS)/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
SRAM_LIBS := $(KIT_SRAMS)/lib/sky130_sram_1kbyte_1rw1r_8x1024_8_TT_1p8V_25C.lib \
             $(KIT_SRAMS)/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib \
             $(KIT_SRAMS)/lib/sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C.lib
TECH_LEF := $(KIT_CELLS)/techlef/sky130_fd_sc_hd__nom.tlef
CELL_LEF := $(KIT_CELLS)/lef/sky130_fd_sc_hd.lef

# synthesis at the slow corner, macros from their typical views
#   $(SYNTH_CMD) -top TOP -sdc SDC -out NETLIST -stages DIR [-parameter NAME=VALUE] [-margin SHARE] RTL..
SYNTH_CMD = gatesyn tools/synth.tcl -threads $(TOOL_THREADS) \
            $(foreach lib,$(SLOW_CELL_LIB) $(SRAM_LIBS),-lib $(lib)) \
            -lef $(TECH_LEF) -lef $(CELL_LEF)

# equivalence of a netlist with the RTL, register by register from the stages
#   $(EQUIV_CMD) -top TOP -netlist NETLIST -stages DIR -work DIR [-parameter NAME=VALUE] [-scan] -clock C.. RTL..
EQUIV_CMD = tools/equiv.sh -threads $(TOOL_THREADS) -budget $(EQUIV_BUDGET) \
            $(foreach lib,$(SLOW_CELL_LIB) $(SRAM_LIBS),-lib $(lib))

# place and route; the script is OpenROAD Tcl
#   $(PNR_CMD) SCRIPT
PNR_THREADS ?= 8
PNR_CMD = laypnr -threads $(PNR_THREADS) -exit

# a stage log that names missing objects or holds an error fails the stage
STAGE_LOG_CHECK = tools/check_stage_log.sh

# four-state simulation
#   $(SIM_CMD) -f FILES.f --top TB --seed N
SIM_CMD = poppy sim

# a file list: the defines, the files that a command prints, and the kit's
# cell models as libraries
#   $(call SIM_FILES,DEFINES,COMMAND) > FILES.f
SIM_FILES = { $(foreach define,$(1),echo +define+$(define);) $(2); \
  echo -v $(KIT_CELLS)/verilog/primitives.v; echo -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v; }

# a run in two states on one thread, every register of MODULE's instances
# starting from a value drawn from SEED
#   $(call SIM_RANDOM_RUN,FILES.f,TOPS,SEED,MODULE) +PLUSARGS
SIM_RANDOM_RUN = $(SIM_CMD) --threads 1 --build-threads 1 --two-state=random:$(3) --two-state-module $(4) \
  -f $(1) $(foreach top,$(2),--top $(top)) --seed $(3)

# four-state reset check on the RTL; the file list carries the simulator's own options
XPROP_FILES = $(BUILD)/xprop/files.f

$(XPROP_FILES): FORCE
	mkdir -p $(@D)
	{ echo +define+FUNCTIONAL; echo +define+UNIT_DELAY=; echo tests/xprop/xprop_tb.sv; \
	  for file in $(sort $(wildcard tb/models/*.v)) $(RTL); do echo $$file; done; \
	  echo -v $(KIT_CELLS)/verilog/primitives.v; echo -v $(KIT_CELLS)/verilog/sky130_fd_sc_hd.v; } > $@

xprop: $(XPROP_FILES)
	$(SIM_CMD) -f $(XPROP_FILES) --top xprop_tb --seed 1 > $(BUILD)/xprop/xprop.log 2>&1 \
	  || { grep -v warning $(BUILD)/xprop/xprop.log | head -40; exit 1; }
	grep '^xprop:' $(BUILD)/xprop/xprop.log
