# Mitosis-HDR implementation flow: synthesis and layout of sad_tile and mitosis_hdr

THREADS ?= 8
BUILD := build
include tools/tools.mk

TILE := sad_tile
TOP := mitosis_hdr
TILE_RTL ?= rtl/mitosis_pkg.sv rtl/clock_gate.sv rtl/sad_tile.sv
TOP_RTL ?= rtl/mitosis_pkg.sv $(filter-out rtl/mitosis_pkg.sv,$(wildcard rtl/*.sv))

FLOW_COMMON := flow/common.tcl flow/macros.tcl

.PHONY: all tile top FORCE
all: tile
tile: tile-place tile-image
top: top-place

# A stage reruns when the hash of its inputs changes: file contents and the
# settings given on the command line, not dates.
define hash
	@mkdir -p $(@D)
	@{ echo '$(2)'; cat $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "$@ changed"; fi
endef

# level NAME KEY RTL BLACKBOXES
define level
$(1)_DIR := $(BUILD)/$(1)

$$($(1)_DIR)/.1_synth.hash: FORCE
	$$(call hash,$(3) tools/synth.tcl constraints/$(1).sdc constraints/$(1)_func.sdc,$(3) $(4))

$$($(1)_DIR)/1_synth.v: $$($(1)_DIR)/.1_synth.hash
	@mkdir -p $$($(1)_DIR)/logs
	rm -rf $$($(1)_DIR)/stages
	$$(call synthesize,$(1),$$@,constraints/$(1)_func.sdc,$$($(1)_DIR)/stages,$(3),$(4),$$($(1)_MACRO_LIBS)) \
		> $$($(1)_DIR)/logs/1_synth.log 2>&1 || { tail -20 $$($(1)_DIR)/logs/1_synth.log; exit 1; }
	python3 scripts/cell_summary.py $$@ | tee $$($(1)_DIR)/logs/1_synth.summary

$(2)-synth: $$($(1)_DIR)/1_synth.v

$$($(1)_DIR)/.2_floorplan.hash: $$($(1)_DIR)/1_synth.v $$($(1)_VIEWS) FORCE
	$$(call hash,$$< $$($(1)_VIEWS) flow/floorplan.tcl flow/$(1).tcl $(FLOW_COMMON) constraints/$(1).sdc \
		constraints/$(1)_func.sdc)

$$($(1)_DIR)/.3_scan.hash: $$($(1)_DIR)/2_floorplan.odb FORCE
	$$(call hash,$$< flow/scan.tcl flow/$(1).tcl $(FLOW_COMMON))

$$($(1)_DIR)/.4_pdn.hash: $$($(1)_DIR)/3_scan.odb FORCE
	$$(call hash,$$< flow/pdn.tcl flow/$(1).tcl $(FLOW_COMMON))

$$($(1)_DIR)/.5_place.hash: $$($(1)_DIR)/4_pdn.odb FORCE
	$$(call hash,$$< flow/place.tcl flow/scan.tcl flow/$(1).tcl $(FLOW_COMMON))

$$($(1)_DIR)/%.odb: $$($(1)_DIR)/.%.hash
	@mkdir -p $$($(1)_DIR)/logs
	$$(call layout,$(1),$$($(1)_DIR),flow/$$(word 2,$$(subst _, ,$$*)).tcl,$$($(1)_DIR)/logs/$$*.log) > /dev/null \
		|| { tail -30 $$($(1)_DIR)/logs/$$*.log; exit 1; }

$(2)-floorplan: $$($(1)_DIR)/2_floorplan.odb
$(2)-scan: $$($(1)_DIR)/3_scan.odb
$(2)-pdn: $$($(1)_DIR)/4_pdn.odb
$(2)-place: $$($(1)_DIR)/5_place.odb
$$($(1)_DIR)/5_place.def $$($(1)_DIR)/5_place.v: $$($(1)_DIR)/5_place.odb ;

$$($(1)_DIR)/%.png: $$($(1)_DIR)/%.odb flow/image.tcl
	IMAGE_STAGE=$$* $$(call draw,$(1),$$($(1)_DIR),flow/image.tcl,$$($(1)_DIR)/logs/$$*.image.log) > /dev/null

$(2)-image: $$($(1)_DIR)/5_place.png

$(2)-check-floorplan: $$($(1)_DIR)/5_place.odb
	python3 scripts/check_floorplan.py --level $(1) --def $$($(1)_DIR)/5_place.def $$($(1)_CHECK_ARGS)

$(2)-early: $$($(1)_DIR)/5_place.odb
	signoff run signoff/$(1).toml --early $$($(1)_DIR)/5_place.def

.PHONY: $(2)-synth $(2)-floorplan $(2)-scan $(2)-pdn $(2)-place $(2)-image $(2)-check-floorplan $(2)-early
endef

# the tile's views, which the top's floorplan and later stages read
VIEW_STAGE ?= 5_place
mitosis_hdr_VIEWS := $(BUILD)/sad_tile/views/sad_tile.lef $(foreach c,ss tt ff,$(BUILD)/sad_tile/views/sad_tile_$(c).lib)

mitosis_hdr_MACRO_LIBS := $(ASAP7_LIB)/fakeram_256x64.lib
sad_tile_CHECK_ARGS = --synth-area $$(awk '/^cells/ {print $$9}' $(BUILD)/sad_tile/logs/1_synth.summary)
mitosis_hdr_CHECK_ARGS = --lef $(BUILD)/sad_tile/views/sad_tile.lef --lef $(FLOW_HOME)/platforms/asap7/lef/fakeram_256x64.lef

$(eval $(call level,$(TILE),tile,$(TILE_RTL),))
$(eval $(call level,$(TOP),top,$(TOP_RTL),$(TILE)))

# tile views for the top, one corner a session, from the latest tile stage
$(sad_tile_DIR)/.views.hash: $(sad_tile_DIR)/$(VIEW_STAGE).odb FORCE
	$(call hash,$< flow/views.tcl flow/sad_tile.tcl $(FLOW_COMMON),$(VIEW_STAGE))

$(mitosis_hdr_VIEWS) &: $(sad_tile_DIR)/.views.hash
	for corner in SS TT FF; do \
		CORNER=$$corner VIEW_STAGE=$(VIEW_STAGE) $(call layout,$(TILE),$(sad_tile_DIR),flow/views.tcl,$(sad_tile_DIR)/logs/views_$$corner.log) \
			> /dev/null || exit 1; \
	done
tile-views: $(mitosis_hdr_VIEWS)

# equivalence of the placed tile netlist (scan stitched) with the RTL
EQ_NETLIST ?= $(sad_tile_DIR)/5_place.v
tile-equivalence: $(EQ_NETLIST)
	$(call equivalence,$(TILE),$(EQ_NETLIST),$(TILE_RTL),$(sad_tile_DIR)/stages,,$(sad_tile_DIR)/equivalence)

.PHONY: tile-equivalence tile-views test
test:
	python3 -m unittest discover -s tests -p 'test_*.py'

FORCE:

# landing audit of a placed level: constraints that match nothing,
# unconstrained endpoints, illegal macros, unconnected supplies
tile-place-audit: $(sad_tile_DIR)/5_place.odb
	$(call layout,$(TILE),$(sad_tile_DIR),flow/audit.tcl,$(sad_tile_DIR)/logs/audit.log) > /dev/null; \
		status=$$?; grep -i audit $(sad_tile_DIR)/logs/audit.log; exit $$status
top-place-audit: $(mitosis_hdr_DIR)/5_place.odb
	$(call layout,$(TOP),$(mitosis_hdr_DIR),flow/audit.tcl,$(mitosis_hdr_DIR)/logs/audit.log) > /dev/null; \
		status=$$?; grep -i audit $(mitosis_hdr_DIR)/logs/audit.log; exit $$status

# landing checks, as continuous integration runs them
check:
	bash scripts/run_checks.sh
.PHONY: tile-place-audit top-place-audit check
