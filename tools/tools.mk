# Tool commands for the Makefile

GATESYN ?= gatesyn
LAYPNR ?= laypnr
EQCHECK ?= eqcheck
OPENROAD ?= openroad

ASAP7_LIB := $(FLOW_HOME)/platforms/asap7/lib/NLDM
SS_LIBS := $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_SS_nldm_*.lib*)))

# synthesize TOP NETLIST SDC STAGES SOURCES, from the repository root
synthesize = THREADS=$(THREADS) SYNTH_BLACKBOXES="$(6)" SYNTH_MACRO_LIBS="$(7)" $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4) $(5)

# layout LEVEL BUILD_DIR SCRIPT LOG
layout = LEVEL=$(1) BUILD_DIR=$(2) FLOW_STAGE=$(basename $(notdir $(3))) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(4) $(3)

# draw LEVEL BUILD_DIR SCRIPT LOG: pictures come from OpenROAD's own viewer
draw = LEVEL=$(1) BUILD_DIR=$(2) QT_QPA_PLATFORM=offscreen $(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(4) $(3)

# Equivalence of a layout netlist with the RTL, scan outputs removed and
# scan_en held low: equivalence TOP NETLIST RTL_SOURCES STAGES BLACKBOXES FOLDER
# [MACRO_LIBS] [GOLDEN_X], the macros' Liberty last so that it defines the
# black boxes. GOLDEN_X is free unless given: the netlist must then agree
# whatever an x of the RTL holds. The top needs dont_care, because reads past
# the end of its arrays of 6, 10 and 12 entries give x in the RTL (the
# reference's findings list them), and with free the check stayed undecided.
# The lockup latches have no partner in the RTL and the control rule refuses
# them, though they feed only scan inputs that the low scan_en leaves unread;
# the rule is off, so clock glitches go unchecked here.
# Both sides are compared from eight cycles of rst_n low, the interface's
# shortest reset; registers that no reset sets may hold any value after it.
# Without the reset the top stayed undecided: its unreset data registers
# (output data, queue storage) could start apart.
# The checker refuses links and inputs in its own folder, so it runs in the
# resolved folder with its inputs one level below.
define equivalence
	rm -rf $(6) && mkdir -p $(6)/in
	$(GATESYN) ref --top $(1) $(foreach lib,$(SS_LIBS) $(7),--lib $(lib)) $(foreach box,$(5),--blackbox $(box)) \
		--remove-port scan_out -o $(6)/in/ref.v --findings $(6)/in/ref.findings $(3)
	python3 tools/drop_port.py scan_out < $(2) > $(6)/in/net.v
	cp -r $(4) $(6)/in/stages
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(1)'" \
		"verilog_design2_top: '$(1)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS) $(7),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: $(or $(8),free)" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {scan_en: 0}" \
		"reset: {rst_n: 0}" \
		"reset_cycles: 8" \
		"unset_registers: chosen_after_reset" \
		"control_rule: off" \
		"hints: ['in/stages']" \
		"budget_wall_s: 3000" \
		"threads: $(THREADS)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(6)/job.yaml
	cd $$(realpath $(6)) && $(EQCHECK) --config job.yaml
endef
comma := ,

# Simulator run command for the checks' benches: four-state, registers start unknown
POPPY ?= poppy
SIMULATOR := $(POPPY) sim

# timing LOG SCRIPT [VARIABLES]: a timing session from the repository root
timing = $(3) $(LAYPNR) -threads $(THREADS) -no_splash -exit -log $(1) $(2)

# the command that runs a timing session for the project tests
TIMING_SESSION := $(LAYPNR)

# Equivalence of one unit with its RTL of an earlier release, at the unit's own
# ports: release_equivalence NAME TOP RELEASE_SOURCES SOURCES FOLDER RESET
# CONSTANT [PARAMETERS] [BLACKBOXES] [GOLDEN_X]. The present RTL is synthesized
# as for the levels and compared with the release's reference. RESET is a port
# and its active level (reset: 1), empty for a unit without one, and CONSTANT
# the held test input (scan_en: 0). PARAMETERS are NAME=VALUE words for the top.
# Clock gates count as enables, since the present RTL moves registers behind
# new gates that the release lacks. The last line names the unit, the verdict,
# the points compared, the seconds and the exit status, and goes to
# FOLDER/verdict as well.
define release_equivalence
	rm -rf $(5) && mkdir -p $(5)/in
	SYNTH_MEMORY_MAX_BITS=16384 $(call synthesize,$(2),$(5)/in/net.v,constraints/unit_func.sdc,$(5)/in/stages,$(foreach p,$(8),-parameter $(p)) $(4),$(9)) \
		> $(5)/synthesis.log 2>&1 || { tail -20 $(5)/synthesis.log; exit 1; }
	$(GATESYN) ref --top $(2) $(foreach lib,$(SS_LIBS),--lib $(lib)) $(foreach box,$(9),--blackbox $(box)) $(foreach p,$(8),-G $(p)) \
		-o $(5)/in/ref.v --findings $(5)/in/ref.findings $(3) > $(5)/reference.log 2>&1 || { tail -20 $(5)/reference.log; exit 1; }
	printf '%s\n' \
		"input_paths:" \
		"  - ['in/ref.v', 'in/ref.v.boxes']" \
		"  - ['in/net.v', 'in/ref.v.boxes']" \
		"verilog_design1_top: '$(2)'" \
		"verilog_design2_top: '$(2)'" \
		"liberty_files: [$(subst $(eval) ,$(comma) ,$(foreach lib,$(SS_LIBS),'$(lib)'))]" \
		"mode: replace" \
		"golden_x: $(or $(strip $(10)),free)" \
		"coarse_cells: true" \
		"clock: ['clk']" \
		"constants: {$(strip $(7))}" \
		$(if $(strip $(6)),"reset: {$(strip $(6))}" "reset_cycles: 8") \
		"unset_registers: chosen_after_reset" \
		"control_rule: off" \
		"clock_gates: as_enables" \
		"hints: ['in/stages']" \
		"budget_wall_s: 3000" \
		"threads: $(THREADS)" \
		"report_json: report.json" \
		"log_file: eqcheck.log" > $(5)/job.yaml
	cd $$(realpath $(5)) && start=$$(date +%s) && { $(EQCHECK) --config job.yaml > eqcheck.out 2>&1; status=$$?; } ; \
		printf '%-22s %s, %s s, exit %s\n' $(1) "$$(python3 -c 'import json; r = json.load(open("report.json")); \
		print(r["verdict"], r["comparison"]["compare_points_compared"], "points")' 2>/dev/null || echo no report)" \
		$$(( $$(date +%s) - start )) $$status | tee verdict; exit $$status
endef
