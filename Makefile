# Mitosis-HDR implementation flow: synthesis and layout of sad_tile and mitosis_hdr

THREADS ?= 8
BUILD ?= build
include tools/tools.mk

TILE := sad_tile
TOP := mitosis_hdr
TILE_RTL ?= rtl/mitosis_pkg.sv rtl/clock_gate.sv rtl/sad_tile.sv
TOP_RTL ?= rtl/mitosis_pkg.sv $(filter-out rtl/mitosis_pkg.sv,$(wildcard rtl/*.sv))

FLOW_COMMON := flow/common.tcl flow/macros.tcl

.PHONY: all tile top FORCE
all: tile
tile: tile-gds tile-views tile-image tile-image-final
top: top-gds top-image-final

# A stage reruns when the hash of its inputs changes: file contents and the
# settings given on the command line, not dates.
define hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# synthesis NAME KEY RTL BLACKBOXES FOLDER: the level NAME synthesized from RTL
# in FOLDER, its targets named KEY-*
define synthesis
$(2)_DIR := $(5)

$$($(2)_DIR)/.1_synth.hash: FORCE
	$$(call hash,$(3) tools/synth.tcl constraints/$(1).sdc constraints/$(1)_func.sdc,$(3) $(4))

$$($(2)_DIR)/1_synth.v: $$($(2)_DIR)/.1_synth.hash
	@mkdir -p $$($(2)_DIR)/logs
	rm -rf $$($(2)_DIR)/stages
	scripts/timed $$($(2)_DIR)/logs/stage_times.txt 1_synth \
		$$(call synthesize,$(1),$$@,constraints/$(1)_func.sdc,$$($(2)_DIR)/stages,$(3),$(4),$$($(1)_MACRO_LIBS)) \
		> $$($(2)_DIR)/logs/1_synth.log 2>&1 || { tail -20 $$($(2)_DIR)/logs/1_synth.log; exit 1; }
	python3 scripts/cell_summary.py $$@ | tee $$($(2)_DIR)/logs/1_synth.summary

$(2)-synth: $$($(2)_DIR)/1_synth.v
.PHONY: $(2)-synth
endef

# stages NAME KEY: the layout of a synthesized level, stage by stage
define stages

$$($(2)_DIR)/.2_floorplan.hash: $$($(2)_DIR)/1_synth.v $$($(1)_VIEWS) FORCE
	$$(call hash,$$< $$($(1)_VIEWS) flow/floorplan.tcl flow/$(1).tcl $(wildcard flow/$(1)_pins.tcl) $(FLOW_COMMON) constraints/$(1).sdc \
		constraints/$(1)_func.sdc)

$$($(2)_DIR)/.3_scan.hash: $$($(2)_DIR)/2_floorplan.odb FORCE
	$$(call hash,$$< flow/scan.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.4_pdn.hash: $$($(2)_DIR)/3_scan.odb FORCE
	$$(call hash,$$< flow/pdn.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.5_gplace.hash: $$($(2)_DIR)/4_pdn.odb FORCE
	$$(call hash,$$< flow/gplace.tcl flow/scan.tcl flow/$(1).tcl $$($(1)_SCAN_INPUTS) $(FLOW_COMMON) $$($(1)_PLACE_INPUTS))

$$($(2)_DIR)/.5_spares.hash: $$($(2)_DIR)/5_gplace.odb FORCE
	$$(call hash,$$< flow/spares.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.5_place.hash: $$($(2)_DIR)/5_spares.odb FORCE
	$$(call hash,$$< flow/place.tcl flow/scan_enable.tcl flow/scan.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.6_cts.hash: $$($(2)_DIR)/5_place.odb FORCE
	$$(call hash,$$< flow/cts.tcl flow/scan.tcl flow/$(1).tcl $$($(1)_HOOKS) $(FLOW_COMMON) $$($(1)_PLACE_INPUTS))

$$($(2)_DIR)/.7_global.hash: $$($(2)_DIR)/6_cts.odb FORCE
	$$(call hash,$$< flow/global.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.7_route.hash: $$($(2)_DIR)/6_cts.odb FORCE
	$$(call hash,$$< flow/global.tcl flow/route.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.7_eco.hash: $$($(2)_DIR)/7_route.odb FORCE
	$$(call hash,$$< flow/eco.tcl tools/eco.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/.8_final.hash: $$($(2)_DIR)/7_eco.odb FORCE
	$$(call hash,$$< flow/final.tcl flow/$(1).tcl $(FLOW_COMMON) $$($(1)_STAGE_INPUTS))

$$($(2)_DIR)/%.odb: $$($(2)_DIR)/.%.hash
	@mkdir -p $$($(2)_DIR)/logs
	scripts/timed $$($(2)_DIR)/logs/stage_times.txt $$* \
		$$(call layout,$(1),$$($(2)_DIR),flow/$$(word 2,$$(subst _, ,$$*)).tcl,$$($(2)_DIR)/logs/$$*.log) > /dev/null \
		|| { tail -30 $$($(2)_DIR)/logs/$$*.log; exit 1; }

$(2)-floorplan: $$($(2)_DIR)/2_floorplan.odb
$(2)-scan: $$($(2)_DIR)/3_scan.odb
$(2)-pdn: $$($(2)_DIR)/4_pdn.odb
$(2)-gplace: $$($(2)_DIR)/5_gplace.odb
$(2)-spares: $$($(2)_DIR)/5_spares.odb
$(2)-place: $$($(2)_DIR)/5_place.odb
$(2)-cts: $$($(2)_DIR)/6_cts.odb
$(2)-global: $$($(2)_DIR)/7_global.odb
$(2)-route: $$($(2)_DIR)/7_route.odb
$(2)-eco: $$($(2)_DIR)/7_eco.odb
$(2)-final: $$($(2)_DIR)/8_final.odb
$$($(2)_DIR)/5_place.def $$($(2)_DIR)/5_place.v: $$($(2)_DIR)/5_place.odb ;
$$($(2)_DIR)/6_cts.def: $$($(2)_DIR)/6_cts.odb ;
$$($(2)_DIR)/8_final.def $$($(2)_DIR)/8_final.v $$($(2)_DIR)/8_final.spef $$($(2)_DIR)/8_final.sdc: \
	$$($(2)_DIR)/8_final.odb ;

$$($(2)_DIR)/%.png: $$($(2)_DIR)/%.odb flow/image.tcl
	IMAGE_STAGE=$$* $$(call draw,$(1),$$($(2)_DIR),flow/image.tcl,$$($(2)_DIR)/logs/$$*.image.log) > /dev/null

$(2)-image: $$($(2)_DIR)/5_place.png
$(2)-image-final: $$($(2)_DIR)/8_final.png

$$($(2)_DIR)/8_final.gds: $$($(2)_DIR)/8_final.odb scripts/stream_gds.py $$($(1)_STREAM_INPUTS)
	scripts/timed $$($(2)_DIR)/logs/stage_times.txt 8_final.gds $$(KLAYOUT_PYTHON) scripts/stream_gds.py --def $$($(2)_DIR)/8_final.def --top $(1) $$(STREAM_KIT) $$($(1)_STREAM_ARGS) \
		-o $$@ > $$($(2)_DIR)/logs/8_final.gds.log 2>&1 || { tail -5 $$($(2)_DIR)/logs/8_final.gds.log; exit 1; }
$(2)-gds: $$($(2)_DIR)/8_final.gds

$(2)-check-floorplan: $$($(2)_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --level $(1) --def $$($(2)_DIR)/5_place.def $$($(1)_CHECK_ARGS)

$(2)-early: $$($(2)_DIR)/5_place.odb
	signoff run signoff/$(1).toml --early $$($(2)_DIR)/5_place.def

.PHONY: $(2)-floorplan $(2)-scan $(2)-pdn $(2)-gplace $(2)-spares $(2)-place $(2)-cts $(2)-global $(2)-route $(2)-eco $(2)-final $(2)-gds \
	$(2)-image $(2)-image-final $(2)-check-floorplan $(2)-early
endef

# Every layout stage reads the constraints, and the top's the tile's views.
sad_tile_STAGE_INPUTS = constraints/sad_tile.sdc constraints/sad_tile_func.sdc
mitosis_hdr_STAGE_INPUTS = constraints/mitosis_hdr.sdc constraints/mitosis_hdr_func.sdc $(mitosis_hdr_VIEWS) \
	flow/fences.tcl flow/mitosis_hdr_placement.tsv
# the top's global placement and clock tree read them too
mitosis_hdr_PLACE_INPUTS = $(mitosis_hdr_STAGE_INPUTS) tools/layout_placement.tcl tools/layout_hop.tcl

# the tile's views, which the top's floorplan and later stages read
VIEW_STAGE ?= 8_final
mitosis_hdr_VIEWS := $(BUILD)/sad_tile/views/sad_tile.lef $(foreach c,ss tt ff,$(BUILD)/sad_tile/views/sad_tile_$(c).lib) \
	$(BUILD)/sad_tile/views/sad_tile_reference_ss.tcl $(BUILD)/sad_tile/views/sad_tile_reference_ff.tcl

mitosis_hdr_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib
# the router's own settings of the top, which its clock-tree stage sources
mitosis_hdr_HOOKS := tools/layout_top.tcl
# the tiles' chains, which the top's chains run into
mitosis_hdr_SCAN_INPUTS := $(BUILD)/sad_tile/scan_chains.txt

# GDS: the kit's cells, then each level's macros; the SRAMs have no layout
ASAP7 := $(FLOW_HOME)/platforms/asap7
KLAYOUT_PYTHON ?= $(or $(PYTHON_EXE),python3)
STREAM_KIT := --tech $(ASAP7)/KLayout/asap7.lyt --lef $(ASAP7)/lef/asap7_tech_1x_201209.lef \
	$(foreach vt,L R SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef --gds $(ASAP7)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
mitosis_hdr_STREAM_INPUTS := $(BUILD)/sad_tile/views/sad_tile.lef $(BUILD)/sad_tile/8_final.gds
mitosis_hdr_STREAM_ARGS := --lef $(ASAP7)/lef/fakeram_256x64.lef --lef $(BUILD)/sad_tile/views/sad_tile.lef \
	--gds $(BUILD)/sad_tile/8_final.gds --allow-empty fakeram_256x64
sad_tile_CHECK_ARGS = --synth-area $$(awk '/^cells/ {print $$9}' $(BUILD)/sad_tile/logs/1_synth.summary)
mitosis_hdr_CHECK_ARGS = --block-chains $(BUILD)/sad_tile/scan_chains.txt --lef $(BUILD)/sad_tile/views/sad_tile.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(eval $(call synthesis,$(TILE),tile,$(TILE_RTL),,$(BUILD)/$(TILE)))
$(eval $(call stages,$(TILE),tile))
sad_tile_DIR := $(tile_DIR)

$(eval $(call synthesis,$(TOP),top,$(TOP_RTL),$(TILE),$(BUILD)/$(TOP)))
$(eval $(call stages,$(TOP),top))
mitosis_hdr_DIR := $(top_DIR)

# tile views for the top, one corner a session, from the latest tile stage
$(sad_tile_DIR)/.views.hash: $(sad_tile_DIR)/$(VIEW_STAGE).odb FORCE
	$(call hash,$< flow/views.tcl flow/reference.tcl flow/sad_tile.tcl $(FLOW_COMMON),$(VIEW_STAGE))

TILE_VIEWS := $(mitosis_hdr_VIEWS) $(foreach ext,v spef sdc,$(sad_tile_DIR)/views/sad_tile.$(ext))
$(TILE_VIEWS) &: $(sad_tile_DIR)/.views.hash
	for corner in SS TT FF; do \
		CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(call layout,$(TILE),$(sad_tile_DIR),flow/views.tcl,$(sad_tile_DIR)/logs/views_$$corner.log) \
			> /dev/null || { tail -20 $(sad_tile_DIR)/logs/views_$$corner.log; exit 1; }; \
		CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(call layout,$(TILE),$(sad_tile_DIR),flow/reference.tcl,$(sad_tile_DIR)/logs/reference_$$corner.log) \
			> /dev/null || { tail -20 $(sad_tile_DIR)/logs/reference_$$corner.log; exit 1; }; \
	done
	cp $(sad_tile_DIR)/$(VIEW_STAGE).v $(sad_tile_DIR)/views/sad_tile.v
	if [ -f $(sad_tile_DIR)/$(VIEW_STAGE).spef ]; then cp $(sad_tile_DIR)/$(VIEW_STAGE).spef $(sad_tile_DIR)/views/sad_tile.spef; \
		else rm -f $(sad_tile_DIR)/views/sad_tile.spef; fi
tile-views: $(TILE_VIEWS)

# equivalence of the placed tile netlist (scan stitched) with the RTL
EQ_NETLIST ?= $(sad_tile_DIR)/5_place.v
tile-equivalence: $(EQ_NETLIST)
	$(call equivalence,$(TILE),$(EQ_NETLIST),$(TILE_RTL),$(sad_tile_DIR)/stages,,$(sad_tile_DIR)/equivalence)

# equivalence of the synthesized tile with release 1.0's RTL (a copy under
# tests/release-1.0), whose registers the present tile moves, so the proof
# pairs no registers
RELEASE_TILE_RTL := tests/release-1.0/sad_tile.sv
tile-release-equivalence: $(sad_tile_DIR)/1_synth.v
	$(call equivalence,$(TILE),$<,rtl/mitosis_pkg.sv rtl/clock_gate.sv $(RELEASE_TILE_RTL),$(sad_tile_DIR)/stages,,\
		$(sad_tile_DIR)/release_equivalence)

# equivalence of the units that the present RTL changes with release 1.0's,
# each at its own ports and with the parameters that its instance is given, so
# that the top follows from the modules that are unchanged. The line buffer
# keeps the SRAM bank a box on both sides, and the bank is proved on its own
# with the macro's model read as RTL.
RELEASE_EQ_DIR := $(mitosis_hdr_DIR)/release_equivalence
RELEASE_EQ_RTL := $(RELEASE_EQ_DIR)/release
RELEASE_EQ_CANDIDATE ?= rtl
RELEASE_EQ_FILES := mitosis_pkg clock_gate input_stage line_buffer write_queue sram_256x64 output_fifo \
	patch_reader search_sequencer
RELEASE_UNITS := output_fifo patch_reader search_sequencer write_queue_8 write_queue_6 input_stage \
	line_buffer_reference line_buffer_alternate sram_256x64
UNIT_RESET := reset: 1
UNIT_CONSTANT := scan_en: 0

output_fifo_FILES := mitosis_pkg clock_gate output_fifo
search_sequencer_FILES := mitosis_pkg clock_gate search_sequencer

# Release 1.0 reads accept, dx_code and dy_code of exposure 3, past the end
# of their three entries. The x that it gets there may take any value, or the
# check stays undecided.
patch_reader_FILES := mitosis_pkg clock_gate patch_reader
patch_reader_GOLDEN_X := dont_care

write_queue_8_TOP := write_queue
write_queue_8_FILES := clock_gate write_queue
write_queue_8_PARAMETERS := DEPTH=8
write_queue_6_TOP := write_queue
write_queue_6_FILES := clock_gate write_queue
write_queue_6_PARAMETERS := DEPTH=6

input_stage_FILES := mitosis_pkg clock_gate input_stage
input_stage_PARAMETERS := REFERENCE_QUEUE_DEPTH=8 ALTERNATE_QUEUE_DEPTH=6

# The bank's ports are declared alone, with test_enable low where release
# 1.0's line buffer leaves it open. The queues of six entries read past their
# end in release 1.0 as in the patch reader.
line_buffer_reference_TOP := line_buffer
line_buffer_reference_FILES := clock_gate write_queue line_buffer
line_buffer_reference_SHARED := tests/sram_256x64_box.sv
line_buffer_reference_BOXES := sram_256x64
line_buffer_reference_PARAMETERS := BANKS=4 SLOTS=40 QUEUE_DEPTH=8
line_buffer_alternate_TOP := line_buffer
line_buffer_alternate_FILES := clock_gate write_queue line_buffer
line_buffer_alternate_SHARED := tests/sram_256x64_box.sv
line_buffer_alternate_BOXES := sram_256x64
line_buffer_alternate_PARAMETERS := BANKS=6 SLOTS=64 QUEUE_DEPTH=6
line_buffer_alternate_GOLDEN_X := dont_care

# The bank has no reset. Both sides sit in a wrapper with the present ports so
# that the memories have like names. The model drives x on a clock edge
# without an enable, which the gated clock of the present bank never gives.
# The release side reads a copy of the model that holds its output there
# instead, one of the values that the x allows, because with the x left to the
# checker the proof was still undecided after 25 minutes.
sram_256x64_TOP := sram_256x64_bank
sram_256x64_FILES := clock_gate sram_256x64
sram_256x64_RELEASE_SHARED := $(RELEASE_EQ_RTL)/fakeram_256x64.sv tests/sram_256x64_bank_release.sv
sram_256x64_CANDIDATE_SHARED := tb/models/fakeram_256x64.sv tests/sram_256x64_bank.sv
sram_256x64_RESET :=
sram_256x64_CONSTANT := test_enable: 0

# Release 1.0's RTL of the changed modules is kept under tests/release-1.0;
# the package and the clock gate are unchanged since then.
RELEASE_SAME := mitosis_pkg clock_gate
$(RELEASE_EQ_RTL)/.extracted:
	mkdir -p $(@D)
	for file in $(RELEASE_EQ_FILES); do \
		if echo " $(RELEASE_SAME) " | grep -q " $$file "; then cp rtl/$$file.sv $(@D)/ || exit 1; \
		else cp tests/release-1.0/$$file.sv $(@D)/ || exit 1; fi; done
	sed "/end else begin/{n;s/rd_out <= 'x;/rd_out <= rd_out;/}" tb/models/fakeram_256x64.sv > $(@D)/fakeram_256x64.sv
	! cmp -s tb/models/fakeram_256x64.sv $(@D)/fakeram_256x64.sv
	touch $@

# release_unit NAME
define release_unit
release-equivalence-$(1): $(RELEASE_EQ_RTL)/.extracted
	$$(call release_equivalence,$(1),$$(or $$($(1)_TOP),$(1)),\
		$$(foreach file,$$($(1)_FILES),$(RELEASE_EQ_RTL)/$$(file).sv) $$($(1)_SHARED) $$($(1)_RELEASE_SHARED),\
		$$(foreach file,$$($(1)_FILES),$(RELEASE_EQ_CANDIDATE)/$$(file).sv) $$($(1)_SHARED) $$($(1)_CANDIDATE_SHARED),\
		$(RELEASE_EQ_DIR)/$(1),\
		$$(if $$(filter undefined,$$(origin $(1)_RESET)),$(UNIT_RESET),$$($(1)_RESET)),$$(or $$($(1)_CONSTANT),$(UNIT_CONSTANT)),\
		$$($(1)_PARAMETERS),$$($(1)_BOXES),$$($(1)_GOLDEN_X))
.PHONY: release-equivalence-$(1)
endef
$(foreach unit,$(RELEASE_UNITS),$(eval $(call release_unit,$(unit))))

top-release-equivalence:
	rm -rf $(RELEASE_EQ_DIR)
	start=$$(date +%s); $(MAKE) -s --no-print-directory -k $(addprefix release-equivalence-,$(RELEASE_UNITS)) || true; \
		echo "release 1.0 equivalence: $$(( $$(date +%s) - start )) s"
	@failed=0; for unit in $(RELEASE_UNITS); do \
		cat $(RELEASE_EQ_DIR)/$$unit/verdict 2>/dev/null || echo "$$unit no verdict"; \
		grep -qs 'exit 0$$' $(RELEASE_EQ_DIR)/$$unit/verdict || failed=1; \
	done; exit $$failed

# equivalence of the top's routed netlist with the RTL, the tiles and SRAMs
# compared at their pins
top-equivalence: $(mitosis_hdr_DIR)/8_final.v $(mitosis_hdr_DIR)/1_synth.v
	$(call equivalence,$(TOP),$<,$(TOP_RTL),$(mitosis_hdr_DIR)/stages,$(TILE) fakeram_256x64,$(mitosis_hdr_DIR)/equivalence,$(mitosis_hdr_MACRO_LIBS),dont_care)

.PHONY: tile-equivalence tile-release-equivalence top-release-equivalence top-equivalence tile-views test
test:
	SIMULATOR="$(SIMULATOR)" TIMING_TOOL="$(TIMING_SESSION)" python3 -m pytest -q tests tools

FORCE:

# landing audit of a placed level: constraints that match nothing,
# unconstrained endpoints, illegal macros, unconnected supplies
tile-place-audit: $(sad_tile_DIR)/5_place.odb
	$(call layout,$(TILE),$(sad_tile_DIR),flow/audit.tcl,$(sad_tile_DIR)/logs/audit.log) > /dev/null; \
		status=$$?; grep -i audit $(sad_tile_DIR)/logs/audit.log; exit $$status
top-place-audit: $(mitosis_hdr_DIR)/5_place.odb
	$(call layout,$(TOP),$(mitosis_hdr_DIR),flow/audit.tcl,$(mitosis_hdr_DIR)/logs/audit.log) > /dev/null; \
		status=$$?; grep -i audit $(mitosis_hdr_DIR)/logs/audit.log; exit $$status

# Power of a stage at TT, on the activity of the last sign-off's workload
# simulation of that level where there is one (POWER_ACTIVITY names another)
POWER_STAGE ?= 5_place
# stage_power LEVEL FOLDER REPORTS LOG [SETTINGS] [BREAKDOWN OPTIONS]
define stage_power
	POWER_STAGE=$(POWER_STAGE) POWER_ACTIVITY=$(or $(POWER_ACTIVITY),$(BUILD)/signoff/$(1)/activity/activity.tcl) \
		POWER_OUT=$(3) $(5) $(call layout,$(1),$(2),flow/power.tcl,$(4)) > /dev/null || { tail -20 $(4); exit 1; }
	python3 scripts/power_breakdown.py $(3)/$(POWER_STAGE).power.json $(3)/$(POWER_STAGE).power.v --top $(1) $(6) \
		> $(3)/$(POWER_STAGE).power.txt
	cat $(3)/$(POWER_STAGE).power.rpt $(3)/$(POWER_STAGE).power.txt
endef
tile-power: $(sad_tile_DIR)/$(POWER_STAGE).odb
	$(call stage_power,$(TILE),$(sad_tile_DIR),$(sad_tile_DIR)/reports,$(sad_tile_DIR)/logs/power_$(POWER_STAGE).log)
top-power: $(mitosis_hdr_DIR)/$(POWER_STAGE).odb
	$(call stage_power,$(TOP),$(mitosis_hdr_DIR),$(mitosis_hdr_DIR)/reports,$(mitosis_hdr_DIR)/logs/power_$(POWER_STAGE).log)
.PHONY: tile-power top-power

# landing checks, as continuous integration runs them
check:
	bash scripts/run_checks.sh
.PHONY: tile-place-audit top-place-audit check

# checks that signoff does not make, each writing under build/checks
CHECKS := $(BUILD)/checks
.PHONY: enable-tree reset-x tile-scan-shift top-scan-shift top-scan-load flat-timing level-figures
enable-tree:
	@mkdir -p $(CHECKS)
	python3 scripts/check_enable_tree.py > $(CHECKS)/enable_tree.txt; status=$$?; cat $(CHECKS)/enable_tree.txt; exit $$status

reset-x:
	SIMULATOR="$(SIMULATOR)" scripts/reset_x_sim

.PHONY: stream-timing
stream-timing:
	SIMULATOR="$(SIMULATOR)" scripts/stream_timing_sim

SCAN_STAGE ?= 5_place
tile-scan-shift:
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim sad_tile --stage $(SCAN_STAGE)
top-scan-shift:
	SIMULATOR="$(SIMULATOR)" scripts/scan_shift_sim mitosis_hdr --stage $(SCAN_STAGE)

# A whole scan load of the routed top and its capture cycles, with every SRAM
# macro's clock edges counted. SCAN_LOAD_BUILD reads the top and the tile of
# another build folder instead (release 1.2's must fail), and the results go
# to a folder named after it.
SCAN_LOAD_BUILD ?=
SCAN_LOAD_TOP = $(if $(SCAN_LOAD_BUILD),$(SCAN_LOAD_BUILD)/$(TOP),$(mitosis_hdr_DIR))
SCAN_LOAD_TILE = $(if $(SCAN_LOAD_BUILD),$(SCAN_LOAD_BUILD)/$(TILE),$(sad_tile_DIR))
SCAN_LOAD_OUT = $(CHECKS)/scan_load$(if $(SCAN_LOAD_BUILD),_$(notdir $(abspath $(SCAN_LOAD_BUILD))))
top-scan-load:
	SIMULATOR="$(SIMULATOR)" scripts/scan_load_sim --top-dir $(SCAN_LOAD_TOP) --tile-dir $(SCAN_LOAD_TILE) \
		--out $(SCAN_LOAD_OUT)

# The SRAM clock gates with scan_en held at 1, by the timer's constant
# propagation on the final database. SRAM_GATES_BUILD reads another build
# folder's top (release 1.2's must fail).
SRAM_GATES_DIR = $(if $(SRAM_GATES_BUILD),$(SRAM_GATES_BUILD)/$(TOP),$(mitosis_hdr_DIR))
sram-gates-shift:
	@mkdir -p $(CHECKS)
	$(call timing,$(CHECKS)/sram_gates.log,scripts/sram_gate_constants.tcl,LEVEL=$(TOP) BUILD_DIR=$(SRAM_GATES_DIR)) \
		> /dev/null; status=$$?; grep -E '^(u_|sram gates:)' $(CHECKS)/sram_gates.log; exit $$status
.PHONY: sram-gates-shift

# Flat timing, setup at SS and hold at FF, one corner a session. Without a
# level's routed SPEF, the placed layout's estimate stands in.
TIMING_STAGE ?= 8_final
FLAT := $(CHECKS)/flat
FLAT_LIMIT ?= 900
FLAT_SETTINGS = BUILD_DIR=$(BUILD) TIMING_STAGE=$(TIMING_STAGE)
flat-sessions:
	@mkdir -p $(FLAT)
	for level in $(TILE) $(TOP); do \
		[ -f $(BUILD)/$$level/$(TIMING_STAGE).spef ] || \
		$(call timing,$(FLAT)/estimate_$$level.log,scripts/flat_timing.tcl,$(FLAT_SETTINGS) ESTIMATE_LEVEL=$$level) > /dev/null || exit 1; \
	done
	for corner in SS FF; do \
		$(call timing,$(FLAT)/flat_$$corner.log,scripts/flat_timing.tcl,$(FLAT_SETTINGS) CORNER=$$corner timeout $(FLAT_LIMIT)) \
			> /dev/null || { tail -5 $(FLAT)/flat_$$corner.log; exit 1; }; \
		grep '^flat:' $(FLAT)/flat_$$corner.log; \
	done

flat-timing: flat-sessions
	python3 scripts/flat_results.py crosstalk $(FLAT)/flat_ss.tsv $(FLAT)/flat_paths_ss.json -o $(FLAT)/crosstalk.txt
	python3 scripts/flat_results.py verdict $(FLAT)/flat_ss.tsv $(FLAT)/flat_ff.tsv

# the top's boundary paths with the tiles as their Liberty views, against flat
liberty-vs-flat: flat-sessions
	for corner in SS FF; do \
		$(call timing,$(FLAT)/liberty_$$corner.log,scripts/liberty_timing.tcl,$(FLAT_SETTINGS) CORNER=$$corner timeout $(FLAT_LIMIT)) \
			> /dev/null || { tail -5 $(FLAT)/liberty_$$corner.log; exit 1; }; \
	done
	python3 scripts/flat_results.py compare $(FLAT)/flat_ss.tsv $(FLAT)/flat_ff.tsv \
		$(FLAT)/liberty_ss.tsv $(FLAT)/liberty_ff.tsv -o $(FLAT)/liberty_vs_flat.txt
.PHONY: flat-sessions liberty-vs-flat

# clock arrivals at the registers, a timing session for each level and corner
ARRIVALS := $(CHECKS)/clock
level-figures: override THREADS = 4
level-figures:
	@mkdir -p $(ARRIVALS)
	for level in $(TILE) $(TOP); do for corner in SS FF; do \
		$(call timing,$(ARRIVALS)/$${level}_$$corner.log,scripts/clock_arrivals.tcl,LEVEL=$$level \
			BUILD_DIR=$(BUILD)/$$level CORNER=$$corner ARRIVALS=$(ARRIVALS) timeout 300) > /dev/null \
			|| { tail -5 $(ARRIVALS)/$${level}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/level_figures.py --build $(BUILD) > $(CHECKS)/level_figures.txt; status=$$?; cat $(CHECKS)/level_figures.txt; exit $$status

# The scan enable at every SE and TE pin: repeaters, insertion delay and slew,
# and the slack of a change of scan_en in shift mode, one session for each
# level and corner, the tile first, since the top's settling time adds the
# tile's own. A session that fails, or finds a negative slack, fails the check.
SCAN_ENABLE := $(CHECKS)/scan_enable
scan-enable-timing:
	@mkdir -p $(SCAN_ENABLE)
	status=0; for level in $(TILE) $(TOP); do for corner in SS FF; do \
		$(call timing,$(SCAN_ENABLE)/$${level}_$$corner.log,scripts/scan_enable_timing.tcl,LEVEL=$$level \
			BUILD_DIR=$(BUILD)/$$level CORNER=$$corner SCAN_ENABLE_OUT=$(SCAN_ENABLE) timeout 900) > /dev/null \
			|| { tail -3 $(SCAN_ENABLE)/$${level}_$$corner.log; status=1; }; \
		cat $(SCAN_ENABLE)/$${level}_$$(echo $$corner | tr A-Z a-z).txt 2>/dev/null; echo; \
	done; done; exit $$status
.PHONY: scan-enable-timing

# Every tile pin of the routed top against the tile's port budgets in
# functional mode, setup at SS and hold at FF, the tiles as their Liberty
# views: at each corner a session of the tile alone for its budgets and
# reference register, then one of the top. BUDGET_CONSTRAINTS reads the
# constraints of another folder.
TILE_BUDGETS := $(CHECKS)/tile_pin_budgets
BUDGET_CONSTRAINTS ?= constraints
# the tile's stage, from which its budgets are read
BUDGET_TILE_STAGE ?= $(TIMING_STAGE)
tile-pin-budgets:
	@mkdir -p $(TILE_BUDGETS)
	rm -f $(TILE_BUDGETS)/*.tsv
	for corner in SS FF; do for level in $(TILE) $(TOP); do \
		stage=$$([ $$level = $(TILE) ] && echo $(BUDGET_TILE_STAGE) || echo $(TIMING_STAGE)); \
		$(call timing,$(TILE_BUDGETS)/$${level}_$$corner.log,scripts/tile_pin_budgets.tcl,LEVEL=$$level CORNER=$$corner \
			STAGE=$$stage CONSTRAINTS=$(BUDGET_CONSTRAINTS) BUILD_DIR=$(BUILD) BUDGETS=$(TILE_BUDGETS) timeout 600) \
			> /dev/null || { tail -5 $(TILE_BUDGETS)/$${level}_$$corner.log; exit 1; }; \
	done; done
	python3 scripts/tile_pin_budgets.py --ss $(TILE_BUDGETS)/$(TILE)_ss.tsv $(TILE_BUDGETS)/$(TOP)_ss.tsv \
		--ff $(TILE_BUDGETS)/$(TILE)_ff.tsv $(TILE_BUDGETS)/$(TOP)_ff.tsv --table $(TILE_BUDGETS)/pins.tsv \
		> $(TILE_BUDGETS)/summary.txt; status=$$?; cat $(TILE_BUDGETS)/summary.txt; exit $$status
.PHONY: tile-pin-budgets

# The top's cells by unit and class, what the units exchange in bits a cycle
# on the sign-off's workload, and a picture with the placement table's boxes.
# UNIT_MAP_DEF reads another layout of the top.
PLACEMENT_TABLE := flow/mitosis_hdr_placement.tsv
UNIT_LEFS = $(foreach vt,L R SL,--lef $(ASAP7)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
	--lef $(ASAP7)/lef/fakeram_256x64.lef --lef $(BUILD)/sad_tile/views/sad_tile.lef
UNIT_MAP_DEF ?= $(mitosis_hdr_DIR)/8_final.def
unit-map:
	python3 scripts/unit_map.py $(UNIT_MAP_DEF) $(UNIT_LEFS) --activity $(BUILD)/signoff/$(TOP)/activity/activity.tcl \
		--placement $(PLACEMENT_TABLE) --out $(CHECKS)/unit_map

# Every register of the top within its allowance of its group's area in the
# placement table, and where each unit's logic and repeaters stand.
# UNIT_PLACEMENT_DEF checks another layout of the top.
UNIT_PLACEMENT_DEF ?= $(mitosis_hdr_DIR)/8_final.def
unit-placement:
	@mkdir -p $(CHECKS)
	python3 scripts/unit_placement.py $(UNIT_PLACEMENT_DEF) --table $(PLACEMENT_TABLE) $(UNIT_LEFS) \
		> $(CHECKS)/unit_placement.txt; status=$$?; cat $(CHECKS)/unit_placement.txt; exit $$status
.PHONY: unit-map unit-placement

# Sign-off from a clean checkout: both levels to GDS, the sign-off command
# at each level, then the project's own checks. The tile's run comes before
# the top's, whose levels check reads it, and runs beside the top's layout.
# Crosstalk bound: each level extracted again with every coupling kept, the
# couplings doubled (late) and dropped (early), and each level and the flat
# hierarchy timed in five sessions. The flat run reads the files merged.
CROSSTALK := $(CHECKS)/crosstalk
CROSSTALK_SETS := nominal:1 late:2 early:0
TILE_INSTANCES := $(foreach tile,0 1 2 3 4 5 6 7,u_tile_$(tile))
CROSSTALK_SESSIONS := func:SS: func:SS:1000 func:FF: shift:SS: shift:FF:
crosstalk-parasitics:
	@mkdir -p $(CROSSTALK)/flat
	for level in $(TILE) $(TOP); do \
		[ -f $(BUILD)/$$level/8_final.odb ] || { echo "crosstalk: no $(BUILD)/$$level/8_final.odb"; exit 1; }; \
		$(call layout,$$level,$(BUILD)/$$level,flow/crosstalk_extract.tcl,$(CROSSTALK)/extract_$$level.log) \
			> /dev/null || { tail -5 $(CROSSTALK)/extract_$$level.log; exit 1; }; \
		for set in $(CROSSTALK_SETS); do \
			python3 scripts/spef_scale.py $(BUILD)/$$level/crosstalk/bound.spef $${set#*:} \
				-o $(BUILD)/$$level/crosstalk/$${set%:*}.spef --known $(BUILD)/$$level/crosstalk/known_net.txt || exit 1; \
		done; \
	done
	python3 scripts/merge_def.py --top $(BUILD)/$(TOP)/8_final.def --tile $(BUILD)/$(TILE)/8_final.def \
		--tile-lef $(BUILD)/$(TILE)/views/$(TILE).lef --output $(CROSSTALK)/flat/flat.def
	$(call timing,$(CROSSTALK)/flat/extract.log,flow/flat_extract.tcl,BUILD_DIR=$(BUILD) \
		FLAT_DEF=$(CROSSTALK)/flat/flat.def FLAT_SPEF=$(CROSSTALK)/flat/bound.spef) > /dev/null \
		|| { tail -5 $(CROSSTALK)/flat/extract.log; exit 1; }
	grep '^flat_extract:' $(CROSSTALK)/flat/extract.log
	python3 scripts/spef_merge.py $(BUILD)/$(TOP)/crosstalk/bound.spef \
		$(foreach tile,$(TILE_INSTANCES),$(tile)=$(BUILD)/$(TILE)/crosstalk/bound.spef) -o $(CROSSTALK)/flat/alone.spef
	python3 scripts/level_share.py $(CROSSTALK)/flat/bound.spef $(CROSSTALK)/flat/alone.spef \
		--tiles $(TILE_INSTANCES) -o $(CROSSTALK)/flat/level_share.tsv
	python3 scripts/spef_scale.py $(CROSSTALK)/flat/bound.spef 1 -o $(CROSSTALK)/flat/nominal.spef \
		--ground-delta $(CROSSTALK)/flat/level_share.tsv --delta-sign 0 --known $(CROSSTALK)/flat/known_net.txt
	python3 scripts/spef_scale.py $(CROSSTALK)/flat/bound.spef 2 -o $(CROSSTALK)/flat/late.spef \
		--ground-delta $(CROSSTALK)/flat/level_share.tsv --delta-sign 1
	python3 scripts/spef_scale.py $(CROSSTALK)/flat/bound.spef 0 -o $(CROSSTALK)/flat/early.spef \
		--ground-delta $(CROSSTALK)/flat/level_share.tsv --delta-sign -1
	rm -f $(CROSSTALK)/flat/flat.def $(CROSSTALK)/flat/alone.spef

crosstalk-sessions: crosstalk-parasitics
	for level in $(TILE) $(TOP) flat; do \
		for session in $(CROSSTALK_SESSIONS); do \
			set -- $$(echo $$session | tr : ' '); \
			log=$(CROSSTALK)/$${level}_$$1_$$2$${3:+_$$3}.log; \
			$(call timing,$$log,scripts/crosstalk_timing.tcl,BUILD_DIR=$(BUILD) XT_LEVEL=$$level MODE=$$1 CORNER=$$2 PERIOD=$$3) \
				> /dev/null || { tail -5 $$log; exit 1; }; \
			grep '^crosstalk: .* nominal ' $$log; \
		done; \
	done
	touch $(CROSSTALK)/sessions.done

$(CROSSTALK)/sessions.done: $(foreach level,$(TILE) $(TOP),$(BUILD)/$(level)/8_final.odb $(BUILD)/$(level)/8_final.v) \
		flow/crosstalk_extract.tcl flow/flat_extract.tcl scripts/crosstalk_timing.tcl scripts/spef_scale.py scripts/spef_merge.py \
		scripts/merge_def.py scripts/level_share.py
	$(MAKE) --no-print-directory crosstalk-sessions

# noise screen of each level on its extraction with every coupling kept
corner_libs = $(foreach vt,LVT RVT SLVT,$(foreach group,SEQ INVBUF SIMPLE AO OA,\
	$(firstword $(wildcard $(ASAP7_LIB)/asap7sc7p5t_$(group)_$(vt)_$(1)_nldm_*.lib*)))) $(ASAP7_LIB)/fakeram_256x64.lib
crosstalk-noise: $(CROSSTALK)/sessions.done
	for level in $(TILE) $(TOP) flat; do \
		case $$level in \
		$(TILE)) spef=$(BUILD)/$(TILE)/crosstalk/nominal.spef; netlists=$(BUILD)/$(TILE)/8_final.v; views=;; \
		$(TOP)) spef=$(BUILD)/$(TOP)/crosstalk/nominal.spef; netlists=$(BUILD)/$(TOP)/8_final.v; views=$(TILE);; \
		flat) spef=$(CROSSTALK)/flat/nominal.spef; netlists="$(BUILD)/$(TOP)/8_final.v $(BUILD)/$(TILE)/8_final.v"; views=;; \
		esac; \
		python3 scripts/noise_screen.py --spef $$spef --netlist $$netlists --top $$([ $$level = flat ] && echo $(TOP) || echo $$level) \
			--thresholds flow/noise_thresholds.tsv \
			--liberty-ss $(call corner_libs,SS) $${views:+$(BUILD)/$(TILE)/views/$(TILE)_ss.lib} \
			--liberty-ff $(call corner_libs,FF) $${views:+$(BUILD)/$(TILE)/views/$(TILE)_ff.lib} \
			--output $(CROSSTALK)/noise_$$level.tsv > $(CROSSTALK)/noise_$$level.txt 2>&1; \
		status=$$?; echo "verdict $$([ $$status = 0 ] && echo PASS || echo FAIL) (exit $$status)" >> $(CROSSTALK)/noise_$$level.txt; \
		tail -3 $(CROSSTALK)/noise_$$level.txt; \
	done

crosstalk: $(CROSSTALK)/sessions.done crosstalk-noise
	python3 scripts/crosstalk_results.py crosstalk $(CROSSTALK) -o $(CROSSTALK)/crosstalk.txt \
		$(foreach level,$(TILE) $(TOP) flat,--noise $(CROSSTALK)/noise_$(level).txt)
crosstalk-grade: $(CROSSTALK)/sessions.done
	python3 scripts/crosstalk_results.py crosstalk-grade $(CROSSTALK) -o $(CROSSTALK)/crosstalk_grade.txt
.PHONY: crosstalk-parasitics crosstalk-sessions crosstalk-noise crosstalk crosstalk-grade

# A failed level goes on to the next step, so that every step reports, and
# the target fails at the end if any step did.
SIGNOFF_JOBS ?= 8
TILE_SIGNOFF_JOBS ?= 6
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv, after a
# change that moves them
SIGNOFF_ARGS ?=
OWN_CHECKS := enable-tree reset-x tile-scan-shift top-scan-shift top-scan-load sram-gates-shift flat-timing liberty-vs-flat level-figures \
	scan-ports spare-cells route-overflow scan-enable-timing tile-check-floorplan top-check-floorplan top-equivalence \
	handoff-sdc-check tile-pin-budgets tile-chain-access unit-placement crosstalk crosstalk-grade
signoff:
	$(MAKE) -k -j2 tile-signoff top-gds top-image-final; tile=$$?; \
	$(MAKE) top-signoff; top=$$?; \
	BUILD=$(BUILD) CHECK_SETTINGS="SCAN_STAGE=8_final TIMING_STAGE=8_final THREADS=$(THREADS)" \
		scripts/own_checks.sh $(OWN_CHECKS); checks=$$?; \
	echo "signoff: tile sign-off and top layout exit $$tile, top sign-off exit $$top, own checks exit $$checks"; \
	[ $$tile$$top$$checks = 000 ]

tile-signoff: tile-gds tile-views tile-image-final
	scripts/timed $(BUILD)/signoff/times.txt sad_tile \
		signoff run signoff/sad_tile.toml -j $(TILE_SIGNOFF_JOBS) --out $(BUILD)/signoff/sad_tile $(SIGNOFF_ARGS)
top-signoff: top-gds top-synth
	scripts/timed $(BUILD)/signoff/times.txt mitosis_hdr \
		signoff run signoff/mitosis_hdr.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/mitosis_hdr $(SIGNOFF_ARGS)
.PHONY: tile-signoff top-signoff
.PHONY: signoff

# Hand-off views for chip integration, gathered in one folder with their
# checksums: both levels' GDS, netlists and SPEF, the tile's LEF and Liberty,
# and self-contained constraints of each level and mode
HANDOFF := $(BUILD)/handoff
handoff: tile-views tile-gds top-gds handoff-sdc-check
	cp $(filter-out %.sdc,$(TILE_VIEWS)) $(HANDOFF)/
	cp $(sad_tile_DIR)/8_final.gds $(HANDOFF)/sad_tile.gds
	for ext in gds v spef; do cp $(mitosis_hdr_DIR)/8_final.$$ext $(HANDOFF)/mitosis_hdr.$$ext; done
	cd $(HANDOFF) && find . -maxdepth 1 -type f ! -name SHA256SUMS ! -name sdc_check.txt -printf '%f\n' | sort \
		| xargs sha256sum > SHA256SUMS
	cd $(HANDOFF) && ls -l $$(cut -c67- SHA256SUMS)
.PHONY: handoff

# Self-contained constraints of each level and mode for chip integration,
# and the check that they time the final layout as the project's own do
HANDOFF_TIMEOUT ?= 1800
handoff_session = timeout $(HANDOFF_TIMEOUT) env LEVEL=$$level MODE=$$mode BUILD_DIR=$(BUILD) HANDOFF_DIR=$(HANDOFF) \
	MODE_SDC="$$(python3 scripts/handoff_sdc.py files $$level $$mode)"

handoff-sdc:
	@mkdir -p $(HANDOFF)/logs
	for level in $(TILE) $(TOP); do for mode in func shift; do \
		$(call timing,$(HANDOFF)/logs/sdc_$${level}_$$mode.log,scripts/handoff_sdc.tcl,$(handoff_session)) > /dev/null \
			|| { tail -20 $(HANDOFF)/logs/sdc_$${level}_$$mode.log; exit 1; }; \
		python3 scripts/handoff_sdc.py write $$level $$mode --dir $(HANDOFF) || exit 1; \
	done; done

# A session that fails leaves its figures missing, which fails the comparison.
# The input paths on the sign-off's own layout are timed by OpenROAD, the
# sign-off's timer, so that only the constraints differ from its figures.
handoff-sdc-check: handoff-sdc
	rm -rf $(HANDOFF)/check && mkdir -p $(HANDOFF)/logs
	for level in $(TILE) $(TOP); do for mode in func shift; do \
		$(call timing,$(HANDOFF)/logs/check_$${level}_$${mode}_original.log,scripts/handoff_timing.tcl,\
			$(handoff_session) HANDOFF_INPUTS=original) > /dev/null || echo "$$level $$mode: original session failed"; \
		for corner in SS FF; do \
			$(call timing,$(HANDOFF)/logs/check_$${level}_$${mode}_$$corner.log,scripts/handoff_timing.tcl,\
				$(handoff_session) HANDOFF_INPUTS=handoff CORNER=$$corner) > /dev/null \
				|| echo "$$level $$mode: hand-off session at $$corner failed"; \
			$(handoff_session) HANDOFF_INPUTS=signoff CORNER=$$corner $(OPENROAD) -threads $(THREADS) -no_splash \
				-exit -log $(HANDOFF)/logs/check_$${level}_$${mode}_signoff_$$corner.log scripts/handoff_timing.tcl \
				> /dev/null || echo "$$level $$mode: session on the sign-off's layout at $$corner failed"; \
		done; \
	done; done
	python3 scripts/check_handoff_sdc.py --build $(BUILD) --dir $(HANDOFF) > $(HANDOFF)/sdc_check.txt; \
		status=$$?; cat $(HANDOFF)/sdc_check.txt; exit $$status
.PHONY: handoff-sdc handoff-sdc-check

# the top's layout with its registers coloured by unit, as the README shows it
$(mitosis_hdr_DIR)/8_final_units.png: $(mitosis_hdr_DIR)/8_final.def scripts/unit_picture.py $(TILE_VIEWS) $(PLACEMENT_TABLE)
	python3 scripts/unit_picture.py --def $< --placement $(PLACEMENT_TABLE) --lef $(BUILD)/sad_tile/views/sad_tile.lef \
		--lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef --scale 1.6 -o $@
top-units-picture: $(mitosis_hdr_DIR)/8_final_units.png
.PHONY: top-units-picture

# the README's pictures, from the routed levels
readme-pictures: $(mitosis_hdr_DIR)/8_final_units.png $(sad_tile_DIR)/8_final.png
	cp $(mitosis_hdr_DIR)/8_final_units.png doc/images/mitosis_hdr.png
	convert $(sad_tile_DIR)/8_final.png -resize 360x -colors 256 doc/images/sad_tile.png
.PHONY: readme-pictures

# pin maps for the integration notes, from the top's final DEF and the tile's abstract
pin-map:
	python3 scripts/pin_map.py $(BUILD)/mitosis_hdr/8_final.def -o doc/generated/pin_map_mitosis_hdr.rst
	python3 scripts/pin_map.py $(BUILD)/sad_tile/views/sad_tile.lef -o doc/generated/pin_map_sad_tile.rst
.PHONY: pin-map

# Global-route overflow of both levels: the route that the repair leaves
# must have no track over the adjusted capacity before detailed routing.
route-overflow:
	python3 tools/route_overflow.py $(TILE)=$(sad_tile_DIR)/logs/7_route.log $(TOP)=$(mitosis_hdr_DIR)/logs/7_route.log
.PHONY: route-overflow

# The tile's abstract with a straight wire into every reference chain pin, in a
# block of its own, checked by the router. A marker here turns into one at the
# top wherever a route enters that pin. CHAIN_ACCESS_LEF checks another view.
CHAIN_ACCESS_LEF ?= $(sad_tile_DIR)/views/sad_tile.lef
tile-chain-access:
	@mkdir -p $(CHECKS)
	$(call timing,$(CHECKS)/chain_access.log,scripts/chain_pin_access.tcl,TILE_LEF=$(CHAIN_ACCESS_LEF) \
		CHAIN_ACCESS_REPORT=$(CHECKS)/chain_access.drc.rpt) > /dev/null; \
		status=$$?; grep '^chain pins' $(CHECKS)/chain_access.log || status=1; exit $$status
.PHONY: tile-chain-access

# spare cells: each later stage of both levels against the spare stage's
# DEF, with the spares that a fix has used and those still free
spare-cells:
	python3 scripts/check_spares.py --build $(sad_tile_DIR)
	python3 scripts/check_spares.py --build $(mitosis_hdr_DIR)
.PHONY: spare-cells

# proof behind the top's functional-mode multicycle paths from scan_in: the
# scan inputs reach only scan-data pins, and scan_en drives every scan enable
scan-ports:
	python3 scripts/check_scan_ports.py --netlist $(mitosis_hdr_DIR)/8_final.v --top $(TOP) --block $(TILE)
	python3 scripts/check_scan_ports.py --netlist $(sad_tile_DIR)/8_final.v --top $(TILE)
.PHONY: scan-ports

# The top's data repeaters by stage, kind, slack, span and bus, and the gcells
# that its global route leaves over capacity, with what fills them.
# DIAGNOSIS_BUILD reads another build folder (its top and its sign-off's
# instance power), and DIAGNOSIS_RUN names the run in the tables' headers.
# DIAGNOSIS_STAGE reads another stage's DEF, DIAGNOSIS_POWER the flow's
# power report instead of the sign-off's, and DIAGNOSIS_NETS, the net table
# of that power session, adds the kinds and followed trees as a table.
DIAGNOSIS_BUILD ?= $(BUILD)
DIAGNOSIS_RUN ?= this build
DIAGNOSIS_TOP = $(DIAGNOSIS_BUILD)/$(TOP)
DIAGNOSIS := $(CHECKS)/diagnosis
DIAGNOSIS_STAGE ?= 8_final
DIAGNOSIS_POWER ?= $(DIAGNOSIS_BUILD)/signoff/$(TOP)/power/instances.tsv
DIAGNOSIS_NETS ?=
# release 1.4's builds name the global route 7_1_global and its congestion
# report 7_route; a later build needs 'make top-global' first
DIAGNOSIS_STAGES ?= 4_pdn 5_1_stitched 5_gplace 5_spares 5_place 6_cts 7_global 7_route 7_eco 8_final
DIAGNOSIS_CONGESTION ?= 7_global
top-repeaters:
	@mkdir -p $(DIAGNOSIS)
	for stage in $(DIAGNOSIS_STAGES); do \
		$(call timing,$(DIAGNOSIS)/stage_$$stage.log,scripts/stage_instances.tcl,BUILD_DIR=$(DIAGNOSIS_TOP) \
			STAGE=$$stage REPEATERS_OUT=$(DIAGNOSIS)) > /dev/null || { tail -3 $(DIAGNOSIS)/stage_$$stage.log; exit 1; }; \
	done
	LEVEL=$(TOP) BUILD_DIR=$(DIAGNOSIS_TOP) STAGE=$(DIAGNOSIS_STAGE) REPEATERS_OUT=$(DIAGNOSIS) \
		$(OPENROAD) -threads $(THREADS) -no_splash -exit -log $(DIAGNOSIS)/repeaters.log scripts/top_repeaters.tcl \
		> /dev/null || { tail -3 $(DIAGNOSIS)/repeaters.log; exit 1; }
	python3 scripts/top_repeaters.py $(DIAGNOSIS) $(DIAGNOSIS_TOP)/$(DIAGNOSIS_STAGE).def \
		$(DIAGNOSIS_POWER) $(FLOW_HOME)/platforms/asap7/setRC.tcl $(ASAP7_LIB) \
		--title "$(DIAGNOSIS_RUN)" --report $(DIAGNOSIS)/repeaters.txt --broadcast $(DIAGNOSIS)/broadcast.tsv \
		--rows $(DIAGNOSIS)/rows.tsv --stages $(DIAGNOSIS_STAGES) \
		$(if $(DIAGNOSIS_NETS),--nets $(DIAGNOSIS_NETS) --summary $(DIAGNOSIS)/summary.tsv)
	cat $(DIAGNOSIS)/repeaters.txt

top-route-gcells:
	@mkdir -p $(DIAGNOSIS)/gcells
	$(call timing,$(DIAGNOSIS)/gcells/session.log,scripts/route_gcells.tcl,BUILD_DIR=$(DIAGNOSIS_TOP) \
		GCELLS_OUT=$(DIAGNOSIS)/gcells GCELLS_STAGE=$(filter %global,$(DIAGNOSIS_STAGES))) > /dev/null || { tail -3 $(DIAGNOSIS)/gcells/session.log; exit 1; }
	python3 scripts/route_gcells.py $(DIAGNOSIS)/gcells $(DIAGNOSIS_TOP)/reports/$(DIAGNOSIS_CONGESTION).congestion.rpt \
		$(if $(wildcard $(DIAGNOSIS)/rows.tsv),--repeaters $(DIAGNOSIS)/rows.tsv) --title "$(DIAGNOSIS_RUN)" \
		> $(DIAGNOSIS)/route_gcells.txt; status=$$?; cat $(DIAGNOSIS)/route_gcells.txt; exit $$status
.PHONY: top-repeaters top-route-gcells

# Figures of a layout trial of the top, from its build folder, which is only
# read: power at TT on the sign-off's workload, repeaters by kind and the
# followed trees, clock arrivals at SS, the tile pin budgets, and the stage
# reports and route log. The sessions write under TRIAL_OUT, each figure
# that can't be had prints as not available, and the target fails at the
# end if any is. The stage rules are never called here, because their
# hashes would rebuild a trial's stages with this checkout's flow.
TRIAL_BUILD ?= $(BUILD)
TRIAL_STAGE ?= 8_final
TRIAL_NAME ?= $(notdir $(abspath $(TRIAL_BUILD)))
TRIAL_OUT = $(TRIAL_BUILD)/checks/trial
TRIAL_TOP = $(TRIAL_BUILD)/$(TOP)
TRIAL_ACTIVITY ?= $(TRIAL_BUILD)/signoff/$(TOP)/activity/activity.tcl
# the flow's power of release 1.5 against its sign-off's, by class
TRIAL_CALIBRATION ?= runs/reports/trial_calibration_1.5.tsv
TRIAL_POWER_SETTINGS = TRIAL_BUILD=$(TRIAL_BUILD) TRIAL_STAGE=$(TRIAL_STAGE) THREADS=$(THREADS)

trial-power: POWER_STAGE = $(TRIAL_STAGE)
trial-power: POWER_ACTIVITY = $(TRIAL_ACTIVITY)
trial-power:
	rm -rf $(TRIAL_OUT)/power && mkdir -p $(TRIAL_OUT)/power
	@[ -f $(TRIAL_ACTIVITY) ] || { echo "trial power: no workload activity $(TRIAL_ACTIVITY)"; exit 1; }
	$(call stage_power,$(TOP),$(TRIAL_TOP),$(TRIAL_OUT)/power,$(TRIAL_OUT)/power/session.log,POWER_NETS=1,\
		--classes $(TRIAL_OUT)/power/classes.tsv)

trial-figures:
	@mkdir -p $(TRIAL_OUT)
	@rm -rf $(TRIAL_OUT)/power $(TRIAL_OUT)/repeaters $(TRIAL_OUT)/clock $(TRIAL_OUT)/budgets $(TRIAL_OUT)/units
	@mkdir -p $(TRIAL_OUT)/units
	@stages=$$(python3 scripts/trial_figures.py stages $(TRIAL_BUILD) $(TRIAL_STAGE)) || exit 0; \
	echo "trial $(TRIAL_NAME): stages $$stages"; \
	$(MAKE) -s --no-print-directory trial-power $(TRIAL_POWER_SETTINGS) > $(TRIAL_OUT)/power.log 2>&1 \
		|| echo "trial power failed, see $(TRIAL_OUT)/power.log"; \
	[ -f $(TRIAL_OUT)/power/$(TRIAL_STAGE).power.nets.tsv ] && $(MAKE) -s --no-print-directory top-repeaters \
		DIAGNOSIS_BUILD=$(TRIAL_BUILD) DIAGNOSIS=$(TRIAL_OUT)/repeaters DIAGNOSIS_RUN="trial $(TRIAL_NAME)" \
		DIAGNOSIS_STAGE=$(TRIAL_STAGE) DIAGNOSIS_STAGES="$$stages" THREADS=$(THREADS) \
		DIAGNOSIS_POWER=$(TRIAL_OUT)/power/$(TRIAL_STAGE).power.json \
		DIAGNOSIS_NETS=$(TRIAL_OUT)/power/$(TRIAL_STAGE).power.nets.tsv > $(TRIAL_OUT)/repeaters.log 2>&1 \
		|| echo "trial repeaters failed, see $(TRIAL_OUT)/repeaters.log"; \
	$(call timing,$(TRIAL_OUT)/clock.log,scripts/clock_arrivals.tcl,LEVEL=$(TOP) BUILD_DIR=$(TRIAL_TOP) CORNER=SS \
		STAGE=$(TRIAL_STAGE) ARRIVALS=$(TRIAL_OUT)/clock timeout 300) > /dev/null \
		|| echo "trial clock arrivals failed, see $(TRIAL_OUT)/clock.log"; \
	$(MAKE) -s --no-print-directory tile-pin-budgets BUILD=$(TRIAL_BUILD) TIMING_STAGE=$(TRIAL_STAGE) \
		BUDGET_TILE_STAGE=8_final TILE_BUDGETS=$(TRIAL_OUT)/budgets THREADS=$(THREADS) > $(TRIAL_OUT)/budgets.log 2>&1 \
		|| echo "trial tile pin budgets exit non-zero, see $(TRIAL_OUT)/budgets.log"; \
	if $(MAKE) -s -n unit-placement > /dev/null 2>&1; then \
		$(MAKE) -s --no-print-directory unit-placement BUILD=$(TRIAL_BUILD) CHECKS=$(TRIAL_OUT)/units \
			UNIT_PLACEMENT_DEF=$(TRIAL_TOP)/$(TRIAL_STAGE).def > $(TRIAL_OUT)/units/status.txt 2>&1 || true; \
	else echo "absent: no unit-placement target in this flow" > $(TRIAL_OUT)/units/status.txt; fi
	python3 scripts/trial_figures.py report --build $(TRIAL_BUILD) --stage $(TRIAL_STAGE) --name "$(TRIAL_NAME)" \
		--out $(TRIAL_OUT) --calibration $(TRIAL_CALIBRATION) > $(TRIAL_OUT)/figures.txt; \
		status=$$?; cat $(TRIAL_OUT)/figures.txt; exit $$status

# The flow's power of a release against its sign-off's instance power, by
# class, on the same final layout and workload
trial-calibration:
	@mkdir -p $(TRIAL_OUT)
	$(MAKE) -s --no-print-directory trial-power $(TRIAL_POWER_SETTINGS) TRIAL_STAGE=8_final > $(TRIAL_OUT)/power.log 2>&1 \
		|| { tail -5 $(TRIAL_OUT)/power.log; exit 1; }
	python3 scripts/power_breakdown.py $(TRIAL_BUILD)/signoff/$(TOP)/power/instances.tsv $(TRIAL_TOP)/8_final.v --top $(TOP) \
		--classes $(TRIAL_OUT)/signoff_classes.tsv > $(TRIAL_OUT)/signoff_power.txt
	python3 scripts/trial_figures.py calibrate $(TRIAL_OUT)/power/classes.tsv $(TRIAL_OUT)/signoff_classes.tsv \
		-o $(TRIAL_CALIBRATION)
.PHONY: trial-power trial-figures trial-calibration
