# Tool commands

# Thread count for every tool
THREADS = 4

# Synthesis: gatesyn runs tools/synth.tcl with key-value words
SYNTH = gatesyn
SYNTH_SCRIPT = tools/synth.tcl
SYNTH_VERSION = $(shell $(SYNTH) --version 2>&1 | head -1)

# Place and route: laypnr runs one stage script and exits
PNR = laypnr -exit -no_splash -threads $(THREADS)
PNR_VERSION = $(shell laypnr -version 2>&1 | head -1)

# Simulation: Poppy compiles and runs a testbench in one call
SIM = poppy sim

# Equivalence: equiv.sh writes the reference and a job file, and eqcheck runs it
EQUIV_SCRIPT = tools/equiv.sh
EQUIV_VERSION = $(shell eqcheck --version 2>&1 | head -1) $(SYNTH_VERSION)
EQUIV_LIBS = $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
	$(KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
equiv_pad_libs_ppmd_chip = $(KIT)/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib

# Let an x of the reference take any value at the top
# ppmd_symbol_decision reads its histogram past the last entry, where the RTL
# gives x, so the netlist may hold anything there.
equiv_golden_x_hyp_partition = free
equiv_golden_x_ppmd_chip = dont_care

# Files that a proof reads besides the netlist, its hints and the RTL
equiv_tool_files = $(EQUIV_SCRIPT) tools/tools.mk $(EQUIV_LIBS) $(equiv_pad_libs_$1)

# equiv_command(level, netlist, hints, out, files, clocks, blackboxes)
equiv_command = THREADS=$(THREADS) $(EQUIV_SCRIPT) --top $1 --netlist $2 --hints $3 --out $4 \
	--files "$5" --clocks "$6" --blackboxes "$7" --libs "$(EQUIV_LIBS)" \
	--pad-libs "$(equiv_pad_libs_$1)" --golden-x $(equiv_golden_x_$1)

# Equivalence with a base commit: one netlist of the working tree is proved
# against the base commit's RTL and against its own
BASE_EQUIV_SCRIPT = tools/base_equiv.sh

# base_equiv_command(level, base commit, out, clocks, blackboxes)
base_equiv_command = THREADS=$(THREADS) $(BASE_EQUIV_SCRIPT) --level $1 --base $2 --out $3 \
	--clocks "$4" --blackboxes "$5" --libs "$(EQUIV_LIBS)" \
	--pad-libs "$(equiv_pad_libs_$1)" --golden-x $(equiv_golden_x_$1)

# RTL lint with the team's rules
# The kit's cell models stop the lint (the clock gate's ihp_latch primitive
# gives SV-018) and its pad models have inout ports, which the rules refuse.
# The cells that the RTL instantiates are therefore declared by their signal
# pins in kit_cells.sv and read as black boxes. The SRAM is read from the
# kit's own models, as trusted files.
KIT = $(PDK_ROOT)/ihp-sg13g2/libs.ref
LINT = gatesyn lint --rules chip --threads $(THREADS) \
	--ours tests/cases/lint/kit_cells.sv \
	--ours $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
	--ours $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v \
	--gate sg13g2_slgcp_1 \
	--blackbox 'sg13g2_mux2_2 sg13g2_IOPadIn sg13g2_IOPadOut4mA sg13g2_IOPadOut16mA sg13g2_IOPadTriOut4mA' \
	--blackbox 'sg13g2_IOPadVdd sg13g2_IOPadVss sg13g2_IOPadIOVdd sg13g2_IOPadIOVss'

# synth_command(level, out, sdc, files, blackboxes, macro libs, macro lefs)
synth_command = $(SYNTH) $(SYNTH_SCRIPT) threads $(THREADS) top $1 out $2 sdc $3 files "$4" \
	blackboxes "$5" macro_libs "$6" macro_lefs "$7"

# Gate-level bench runs: one run on routed netlists from a zero or random start
GATESIM = tools/gatesim.sh
