# synthesis
SYNTH := gatesyn
SYNTH_THREADS := 3
SYNTH_SCRIPT := tools/synth.tcl
# $(call SYNTH_RUN,level,out_dir,black_boxes)
# SYNTH_GRADE is empty, or _900 for the 900 MHz grade's constraints.
SYNTH_RUN = SYNTH_KIT=$(abspath $(KIT_DIR))/kit.tcl SYNTH_SDC=constraints/$(1)$(SYNTH_GRADE).func.sdc $(SYNTH) --run-record $(2)/run.json $(SYNTH_SCRIPT) $(1) $(2) $(SYNTH_THREADS) $(3) > $(2)/synth.log 2>&1

# place and route
PNR := laypnr
PNR_THREADS := 3
PNR_RUN = $(PNR) -exit -no_splash -threads $(PNR_THREADS)

# simulation
SIM := poppy
SIM_RUN = $(SIM) sim

# equivalence
EQUIV := eqcheck
EQUIV_THREADS := 3
EQUIV_WALL_S := 1800
# The partition registers rst_n once before its logic, so three cycles of
# reset clear every register that has one.
# $(call EQUIV_PREPARE,level,job_dir,netlist,stages,liberty)
EQUIV_PREPARE = python3 tools/eqcheck/prepare.py --top $(1) --dir $(2) --netlist $(3) --stages $(4) \
	--clock clk --reset rst_n=0 --reset-cycles 3 --constant scan_en=0 --remove-port scan_out \
	--threads $(EQUIV_THREADS) --wall $(EQUIV_WALL_S) $(addprefix --lib ,$(5))
# $(call EQUIV_REF,level,sources,liberty,out)
EQUIV_REF = $(SYNTH) ref --top $(1) $(addprefix --lib ,$(3)) --remove-port scan_out --findings $(4:.v=.findings) --threads $(EQUIV_THREADS) -o $(4) $(2)
# $(call EQUIV_RUN,job_dir)
EQUIV_RUN = cd $(1) && $(EQUIV) --config job.yaml > eqcheck.log 2>&1

# simulation in the project's own checks
CHECK_SIM_THREADS := 3
# $(call CHECK_GATE_SIM,top,defines,files,plusargs)
CHECK_GATE_SIM = $(SIM_RUN) --threads $(CHECK_SIM_THREADS) -nospecify --top $(1) $(addprefix -D,$(2)) $(3) $(4)
# Gate-level runs of the full bench are built once and start from random
# register values, as the sign-off command's gate simulation does, because
# the partition's netlist carries unknowns from four-state X pessimism that
# the design does not have, and the four-state simulator's two-state mode
# took minutes for a few thousand cycles.
# $(call CHECK_GATE_BUILD,top,files,obj_dir)
CHECK_GATE_BUILD = $(SIM) verilate --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
	-Wno-UNOPTFLAT -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --x-initial unique --x-assign unique \
	--build-jobs $(CHECK_SIM_THREADS) --Mdir $(3) --top-module $(1) -o sim $(2)
# $(call CHECK_GATE_RUN,obj_dir,plusargs,seed)
CHECK_GATE_RUN = $(1)/sim +verilator+rand+reset+2 +verilator+seed+$(3) $(2)
# $(call CHECK_RTL_SIM,top,files)
CHECK_RTL_SIM = $(SIM_RUN) --threads $(CHECK_SIM_THREADS) --top $(1) $(2)
