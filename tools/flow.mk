# Tool commands for the flow targets of the top-level Makefile

THREADS := 8
FLOW_HOME ?= /opt/orfs/flow
export THREADS FLOW_HOME

# Synthesis: gatesyn reads the script and its words (top, output folder, SDC,
# black boxes, sources). It finds the signoff SDC helper only through -read_dir.
SYNTH_TOOL := gatesyn
SYNTH = $(SYNTH_TOOL) tools/synth.tcl

# Place and route: laypnr runs the OpenROAD scripts under flow/.
PNR_TOOL := laypnr
PNR = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit

# Pictures: laypnr draws none, and OpenROAD can't read its databases, so the
# open OpenROAD reads the DEF of a stage.
VIEW = QT_QPA_PLATFORM=offscreen openroad -threads $(THREADS) -no_splash -exit

# Simulation and equivalence, for the targets that the testbench and the
# checks add
SIM_TOOL := poppy
EQUIV_TOOL := eqcheck
SIM = $(SIM_TOOL) sim
EQUIV = $(EQUIV_TOOL) --config

TOOL_VERSIONS = $(SYNTH_TOOL) --version; $(PNR_TOOL) --version; $(SIM_TOOL) --version; $(EQUIV_TOOL) --version

# Layout scripts call these hooks for laypnr's own options and steps.
PNR_HOOKS := tools/pnr_hooks.tcl
export PNR_HOOKS

# Netlist simulations through the simulator's Verilator front end
SIM_BUILD = $(SIM_TOOL) verilate

# Four-state checks on at most two cores; netlists run without the cells'
# specify blocks
SIM_CHECK = $(SIM) --threads 2 --build-threads 1
SIM_NETLIST = -nospecify

# Compiled netlist benches: build folder, top module, include folder, file
# list. The program is FOLDER/bench, and SIM_BENCH_ZEROS or SIM_BENCH_ONES
# sets the start state of its registers.
sim_build_bench = $(SIM_BUILD) --binary --timing -j 3 --Mdir $(1) --top-module $(2) -I$(3) -f $(4) -o bench
SIM_BENCH_ZEROS := +verilator+rand+reset+0
SIM_BENCH_ONES := +verilator+rand+reset+1

# Four-state bench run on three threads: top module, include folder, file list
sim_run_bench = $(SIM) --threads 3 --top $(1) -I$(2) -f $(3)
