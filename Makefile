# ============================================================================
# Makefile  Build of Hilsar-ACQ from RTL to hand-off views
# ============================================================================

# The commands of synthesis, layout, simulation and equivalence are in tools/.
include tools/tools.mk

SHELL  := /bin/bash
LEVELS := acq_sweep hilsar_acq
BUILD  := build

# The layout scripts save their stages here too.
export BUILD_DIR := $(abspath $(BUILD))

# Cores of one whole sign-off run; --only runs take four. Flags such as
# --record or --release go in SIGNOFF_FLAGS.
SIGNOFF_CORES ?= 8
SIGNOFF_FLAGS ?=

.DEFAULT_GOAL := all
.DELETE_ON_ERROR:

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# A stage is redone when the content of its inputs changes, not their dates.
# Each stage has a stamp with the hashes of its inputs and the command that
# runs it, rewritten only when they differ, and the stage's result depends on
# the stamp alone.
define write_stamp
@mkdir -p $(dir $@)
@{ sha256sum $(1); printf 'command: %s\n' '$(2)'; } > $@.new
@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

FORCE:
.PHONY: FORCE

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

RTL_FILES := rtl/files.f $(shell sed -e 's|//.*||' -e 's|\#.*||' rtl/files.f 2>/dev/null)

sdc_files = $(sort $(wildcard constraints/$(1)_*.sdc))

SYNTH_SCRIPTS     := tools/synth.tcl
FLOORPLAN_SCRIPTS  = flow/common.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/outline.tcl flow/scan.tcl flow/$(1)/pdn.tcl
PLACE_SCRIPTS      = flow/common.tcl flow/$(1)/setup.tcl flow/$(1)/place.tcl flow/scan.tcl flow/fanout_tree.tcl flow/report.tcl
CTS_SCRIPTS        = flow/common.tcl flow/$(1)/setup.tcl flow/$(1)/cts.tcl
ROUTE_SCRIPTS      = flow/common.tcl flow/$(1)/setup.tcl flow/$(1)/route.tcl
ECO_SCRIPTS        = flow/common.tcl flow/$(1)/setup.tcl flow/$(1)/eco.tcl
GDS_SCRIPTS        = flow/gds.py
VIEWS_SCRIPTS      = flow/common.tcl flow/$(1)/setup.tcl flow/extract.tcl flow/views.tcl

# The views' parasitics and the hand-off SDC come from OpenROAD, the
# sign-off's own extractor and timer. tools/README.rst gives the reasons.
STA_SESSION := openroad -no_init -no_splash -threads 4 -exit

# The top places the partition by its abstract and times it by its views.
# Early layout of the top may take the partition's floorplan abstract, as in
#   make hilsar_acq-place PARTITION_VIEWS=build/acq_sweep/2_floorplan.odb
PARTITION_VIEWS ?= $(BUILD)/acq_sweep/views/acq_sweep.lef
partition_views  = $(if $(filter hilsar_acq,$(1)),$(PARTITION_VIEWS))
partition_gds    = $(if $(filter hilsar_acq,$(1)),$(BUILD)/acq_sweep/final.gds)
partition_libs   = $(if $(filter hilsar_acq,$(1)),$(foreach corner,fast typ slow,$(BUILD)/acq_sweep/views/acq_sweep_$(corner).lib $(BUILD)/acq_sweep/views/acq_sweep_$(corner).clock))

# ----------------------------------------------------------------------------
# Stages of one level
# ----------------------------------------------------------------------------

# $(1) is the level. Each layout stage reads the one before it and saves
# build/LEVEL/N_stage.odb and .def.
define level_rules

$(BUILD)/$(1)/stamps/synth: FORCE
	$$(call write_stamp,$(RTL_FILES) $(call sdc_files,$(1)) $(SYNTH_SCRIPTS),$(SYNTHESIS))

$(BUILD)/$(1)/synth.v: $(BUILD)/$(1)/stamps/synth
	$(SYNTHESIS) $(1) $(BUILD)/$(1) > $(BUILD)/$(1)/synth.log 2>&1 || (tail -20 $(BUILD)/$(1)/synth.log; exit 1)

$(BUILD)/$(1)/stamps/floorplan: $(BUILD)/$(1)/synth.v $(call partition_views,$(1)) FORCE
	$$(call write_stamp,$$(filter-out FORCE,$$^) $(call partition_libs,$(1)) $(call FLOORPLAN_SCRIPTS,$(1)) $(call sdc_files,$(1)),$(LAYOUT))

$(BUILD)/$(1)/2_floorplan.odb: $(BUILD)/$(1)/stamps/floorplan
	$(LAYOUT) flow/$(1)/floorplan.tcl > $(BUILD)/$(1)/2_floorplan.log 2>&1 || (tail -20 $(BUILD)/$(1)/2_floorplan.log; exit 1)

$(BUILD)/$(1)/stamps/place: $(BUILD)/$(1)/2_floorplan.odb FORCE
	$$(call write_stamp,$(BUILD)/$(1)/2_floorplan.odb $(call partition_libs,$(1)) $(call PLACE_SCRIPTS,$(1)) $(call sdc_files,$(1)),$(LAYOUT))

$(BUILD)/$(1)/3_place.odb: $(BUILD)/$(1)/stamps/place
	$(LAYOUT) flow/$(1)/place.tcl > $(BUILD)/$(1)/3_place.log 2>&1 || (tail -20 $(BUILD)/$(1)/3_place.log; exit 1)

$(BUILD)/$(1)/stamps/cts: $(BUILD)/$(1)/3_place.odb FORCE
	$$(call write_stamp,$(BUILD)/$(1)/3_place.odb $(call partition_libs,$(1)) $(call CTS_SCRIPTS,$(1)) $(call sdc_files,$(1)),$(LAYOUT))

$(BUILD)/$(1)/4_cts.odb: $(BUILD)/$(1)/stamps/cts
	$(LAYOUT) flow/$(1)/cts.tcl > $(BUILD)/$(1)/4_cts.log 2>&1 || (tail -20 $(BUILD)/$(1)/4_cts.log; exit 1)

$(BUILD)/$(1)/stamps/route: $(BUILD)/$(1)/4_cts.odb FORCE
	$$(call write_stamp,$(BUILD)/$(1)/4_cts.odb $(call partition_libs,$(1)) $(call ROUTE_SCRIPTS,$(1)) $(call sdc_files,$(1)),$(LAYOUT))

$(BUILD)/$(1)/5_route.odb: $(BUILD)/$(1)/stamps/route
	$(LAYOUT) flow/$(1)/route.tcl > $(BUILD)/$(1)/5_route.log 2>&1 || (tail -20 $(BUILD)/$(1)/5_route.log; exit 1)

$(BUILD)/$(1)/stamps/eco: $(BUILD)/$(1)/5_route.odb FORCE
	$$(call write_stamp,$(BUILD)/$(1)/5_route.odb $(call partition_libs,$(1)) $(call ECO_SCRIPTS,$(1)) $(wildcard eco/$(1)/*) $(call sdc_files,$(1)),$(LAYOUT))

$(BUILD)/$(1)/final.odb: $(BUILD)/$(1)/stamps/eco
	$(LAYOUT) flow/$(1)/eco.tcl > $(BUILD)/$(1)/final.log 2>&1 || (tail -20 $(BUILD)/$(1)/final.log; exit 1)

$(BUILD)/$(1)/stamps/gds: $(BUILD)/$(1)/final.odb $(call partition_gds,$(1)) FORCE
	$$(call write_stamp,$(BUILD)/$(1)/final.def $(call partition_gds,$(1)) $(GDS_SCRIPTS),$(PYTHON_EXE))

$(BUILD)/$(1)/final.gds: $(BUILD)/$(1)/stamps/gds
	$$(PYTHON_EXE) flow/gds.py $(1) > $(BUILD)/$(1)/final_gds.log 2>&1 || (tail -20 $(BUILD)/$(1)/final_gds.log; exit 1)

$(BUILD)/$(1)/stamps/views: $(BUILD)/$(1)/final.odb $(call partition_views,$(1)) FORCE
	$$(call write_stamp,$(BUILD)/$(1)/final.odb $(call partition_libs,$(1)) $(call VIEWS_SCRIPTS,$(1)) $(call sdc_files,$(1)),$(LAYOUT) $(STA_SESSION))

# Parasitics first, then one session a corner, the slow one last, since it
# also writes the LEF
$(BUILD)/$(1)/views/$(1).lef: $(BUILD)/$(1)/stamps/views
	LEVEL=$(1) $(STA_SESSION) flow/extract.tcl > $(BUILD)/$(1)/extract.log 2>&1 \
	    || { tail -20 $(BUILD)/$(1)/extract.log; exit 1; }
	for corner in fast typ slow; do \
	    LEVEL=$(1) VIEW_CORNER=$$$$corner $(LAYOUT) flow/views.tcl > $(BUILD)/$(1)/views_$$$$corner.log 2>&1 \
	        || { tail -20 $(BUILD)/$(1)/views_$$$$corner.log; exit 1; }; \
	done

$(1)-synth:     $(BUILD)/$(1)/synth.v
$(1)-floorplan: $(BUILD)/$(1)/2_floorplan.odb
$(1)-place:     $(BUILD)/$(1)/3_place.odb
$(1)-cts:       $(BUILD)/$(1)/4_cts.odb
$(1)-route:     $(BUILD)/$(1)/5_route.odb
$(1)-eco:       $(BUILD)/$(1)/final.odb
$(1)-gds:       $(BUILD)/$(1)/final.gds
$(1)-views:     $(BUILD)/$(1)/views/$(1).lef

$(1)-signoff: $(1)-gds $(1)-views bench-cases
	signoff run signoff/$(1).toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

.PHONY: $(1)-synth $(1)-floorplan $(1)-place $(1)-cts $(1)-route $(1)-eco $(1)-gds $(1)-views $(1)-signoff

endef

$(foreach level,$(LEVELS),$(eval $(call level_rules,$(level))))

# ----------------------------------------------------------------------------
# Stages of every level
# ----------------------------------------------------------------------------

STAGES := synth floorplan place cts route eco gds views

$(foreach stage,$(STAGES),$(eval $(stage): $(addsuffix -$(stage),$(LEVELS))))

all: views gds hilsar_acq-upf

.PHONY: all signoff $(STAGES)

# ----------------------------------------------------------------------------
# Checks of every landing
# ----------------------------------------------------------------------------

# Equivalence of the partition's placed netlist with its RTL
$(BUILD)/acq_sweep/stamps/equivalence: $(BUILD)/acq_sweep/3_place.odb FORCE
	$(call write_stamp,$(BUILD)/acq_sweep/3_place.v $(BUILD)/acq_sweep/stamps/synth tools/equiv.sh tools/remove_port.py,$(EQUIVALENCE))

$(BUILD)/acq_sweep/equivalence/report.json: $(BUILD)/acq_sweep/stamps/equivalence
	$(EQUIVALENCE) acq_sweep $(BUILD)/acq_sweep/3_place.v $(BUILD)/acq_sweep/synth $(BUILD)/acq_sweep/equivalence

# The locked bench reads the live path's vectors from build/eco1/src, where
# release 1.1's ECO wrote its patched copy of tests/cases, so every bench
# run gets that copy first.
BENCH_CASES := $(BUILD)/eco1/src/tests/cases

bench-cases:
	@mkdir -p $(BENCH_CASES)
	rsync -rc --delete tests/cases/ $(BENCH_CASES)/

.PHONY: bench-cases

# The lock, the benches, their coverage and their mutant scores, a level
# a target so that make -j runs them side by side
test-function: $(addprefix test-function-,$(LEVELS))

$(addprefix test-function-,$(LEVELS)): test-function-%: bench-cases
	signoff run signoff/$*.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/$*_bench

test-equivalence: $(BUILD)/acq_sweep/equivalence/report.json

test-early: acq_sweep-place hilsar_acq-synth
	signoff run signoff/acq_sweep.toml -j 4 --early $(BUILD)/acq_sweep/3_place.def --out $(BUILD)/signoff/acq_sweep_early
	signoff run signoff/hilsar_acq.toml -j 4 --early $(BUILD)/hilsar_acq/synth.v --out $(BUILD)/signoff/hilsar_acq_early

test-floorplan: acq_sweep-place
	LEVEL=acq_sweep STAGE=3_place openroad -no_init -no_splash -exit flow/check_floorplan.tcl

# The top's floorplan and chains 4 to 7 through the clamps. Utilization is
# judged at placement, where the outline was sized for it.
test-floorplan-top: hilsar_acq-gds
	LEVEL=hilsar_acq STAGE=3_place openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	LEVEL=hilsar_acq STAGE=6_final openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	! LEVEL=hilsar_acq STAGE=6_final CHECK_FAULT=clamp_cut openroad -no_init -no_splash -exit flow/check_floorplan.tcl > $(BUILD)/floorplan_clamp_fault.log 2>&1 \
	    || { echo "test-floorplan-top: a partition output cut from its clamp passed"; exit 1; }

# Four-state checks of the project's own: isolation with VDD_SW off, and no
# control output unknown after reset
test-iso:
	SIMULATION="$(SIMULATION)" tests/iso/run.sh

test-xreset:
	SIMULATION="$(SIMULATION)" tests/xreset/run.sh

# Sweeps of 255 and 256 hypotheses, about a million cycles, outside the
# sign-off bench's time budget
test-sweep-full: bench-cases
	SIMULATION="$(SIMULATION)" tests/sweep_full/run.sh

# Every partition port in every cycle of the bench, on the RTL and with each
# SRAM-wrapper mutant that the sign-off's analysis cannot set aside, and with
# one mutant that changes a port
test-mutant-ports:
	SIMULATION="$(SIMULATION)" tests/mutant_ports/run.sh

# Gate-level checks of the final netlists of both levels: a flush of every
# scan chain, March C- with faults planted in a top and a partition macro,
# and the isolation check
test-scan-shift:
	SIMULATION="$(SIMULATION_NETLIST)" LAYOUT="$(LAYOUT)" tests/scan_shift/run.sh

test-bist-netlist:
	SIMULATION="$(SIMULATION_NETLIST)" LAYOUT="$(LAYOUT)" tests/bist_netlist/run.sh

test-iso-netlist:
	SIMULATION="$(SIMULATION_NETLIST)" LAYOUT="$(LAYOUT)" tests/iso_netlist/run.sh

# Flat timing of both levels in every mode, on the netlists and parasitics
# that the sign-off extracted from the final layouts
test-flat:
	@mkdir -p $(BUILD)/flat
	$(LAYOUT) flow/flat_timing.tcl > $(BUILD)/flat/flat_timing.log 2>&1; status=$$?; \
	    cat $(BUILD)/flat/summary.txt 2>/dev/null || tail -5 $(BUILD)/flat/flat_timing.log; exit $$status

.PHONY: test-flat

# The kit's SRAMs inside the top's GDS, the partition's included, against
# the kit's own layout, and once with a planted box that must fail
test-kit-macros: hilsar_acq-gds
	$(PYTHON_EXE) flow/check_kit_macros.py $(BUILD)/hilsar_acq/final.gds
	$(PYTHON_EXE) flow/check_kit_macros.py $(BUILD)/hilsar_acq/final.gds --plant $(BUILD)/hilsar_acq/planted_macro.gds
	! $(PYTHON_EXE) flow/check_kit_macros.py $(BUILD)/hilsar_acq/planted_macro.gds
	rm -f $(BUILD)/hilsar_acq/planted_macro.gds

.PHONY: test-kit-macros

# Cell classes against synthesis, reset trees, tie nets and clock gates of
# each final layout, held to release 1.2's limits, then three faults planted
# in memory that must each fail it: nine buffers before one reset pin, a
# buffer on a tie net, and cells added past the limit
CENSUS := openroad -no_init -no_splash -exit flow/census.tcl

test-census: $(addprefix test-census-,$(LEVELS))

$(addprefix test-census-,$(LEVELS)): test-census-%: %-gds
	LEVEL=$* $(CENSUS) > $(BUILD)/$*/census.log 2>&1; status=$$?; sed -n '/^Census/,$$p' $(BUILD)/$*/census.log; exit $$status
	! LEVEL=$* CENSUS_FAULT=reset_chain CENSUS_REPORT=$(BUILD)/$*/census_reset_chain.txt $(CENSUS) > /dev/null 2>&1
	grep -q "^MISS  reset .*buffers deep, over 8" $(BUILD)/$*/census_reset_chain.txt
	! LEVEL=$* CENSUS_FAULT=tie_buffer CENSUS_REPORT=$(BUILD)/$*/census_tie_buffer.txt $(CENSUS) > /dev/null 2>&1
	grep -q "^MISS  tie nets: 1 buffers or inverters" $(BUILD)/$*/census_tie_buffer.txt
	! LEVEL=$* CENSUS_FAULT=added_cells CENSUS_REPORT=$(BUILD)/$*/census_added_cells.txt $(CENSUS) > /dev/null 2>&1
	grep -q "^MISS  cells added: " $(BUILD)/$*/census_added_cells.txt

# The top's abstract against release 1.1's, whose outline, ports, pin
# positions and pin order are frozen, and a copy with one pin moved that
# must fail
FROZEN_LEF := views/hilsar_acq_eco1/hilsar_acq.lef

test-abstract: hilsar_acq-views
	python3 flow/check_abstract.py $(FROZEN_LEF) $(BUILD)/hilsar_acq/views/hilsar_acq.lef
	python3 flow/check_abstract.py $(FROZEN_LEF) $(BUILD)/hilsar_acq/views/hilsar_acq.lef --plant $(BUILD)/hilsar_acq/planted_abstract.lef
	! python3 flow/check_abstract.py $(FROZEN_LEF) $(BUILD)/hilsar_acq/planted_abstract.lef > $(BUILD)/hilsar_acq/planted_abstract.txt
	grep -q "^MISS  line .* without antenna values" $(BUILD)/hilsar_acq/planted_abstract.txt

# Power of each level's whole sign-off run by class of cell
report-power:
	for level in $(LEVELS); do \
	    python3 flow/power_classes.py $(BUILD)/signoff/$$level/power/instances.tsv > $(BUILD)/$$level/power_classes.txt || exit 1; \
	    cat $(BUILD)/$$level/power_classes.txt; \
	done

.PHONY: test-census $(addprefix test-census-,$(LEVELS)) test-abstract report-power

# Every level from a clean checkout to GDS, the whole sign-off of each, the
# partition first, and the project's own checks
hilsar_acq-signoff: acq_sweep-signoff

signoff: acq_sweep-signoff hilsar_acq-signoff test-iso test-xreset test-sweep-full test-mutant-ports
	$(MAKE) test-flat test-views test-scan-shift test-bist-netlist test-iso-netlist test-kit-macros test-floorplan-top test-upf \
	    test-census test-abstract report-power

.PHONY: signoff

# The landing checks, which CI runs
test: test-function test-equivalence test-early test-floorplan test-iso test-xreset

.PHONY: test test-function $(addprefix test-function-,$(LEVELS)) test-equivalence test-early test-floorplan test-iso test-xreset test-sweep-full \
        test-mutant-ports test-scan-shift test-bist-netlist test-iso-netlist test-floorplan-top

# ----------------------------------------------------------------------------
# Timing views of the top against its flat layout
# ----------------------------------------------------------------------------

# The top's port arcs are timed flat at each corner, on the parasitics that
# the views were written with and on the sign-off's, and compared with its
# Liberty views. Two planted faults must fail where the views pass on their
# own parasitics: one setup arc 0.1 ns later, and the slow view given as the
# fast one.
VIEWS_CHECK := $(BUILD)/views_check
TOP_VIEWS   := $(BUILD)/hilsar_acq/views

test-views:
	@mkdir -p $(VIEWS_CHECK)
	for parasitics in views signoff; do \
	    for corner in slow typ fast; do \
	        VIEW_CORNER=$$corner VIEW_PARASITICS=$$parasitics $(LAYOUT) flow/view_arcs.tcl \
	            > $(VIEWS_CHECK)/arcs_$${corner}_$$parasitics.log 2>&1 \
	            || { tail -20 $(VIEWS_CHECK)/arcs_$${corner}_$$parasitics.log; exit 1; }; \
	    done; \
	done
	$(PYTHON_EXE) flow/check_views.py $(VIEWS_CHECK) $(TOP_VIEWS) --arcs views_kit > $(VIEWS_CHECK)/views_kit.txt; \
	    status=$$?; tail -1 $(VIEWS_CHECK)/views_kit.txt; exit $$status
	$(PYTHON_EXE) flow/check_views.py $(VIEWS_CHECK) $(TOP_VIEWS) \
	    --shift $(TOP_VIEWS)/hilsar_acq_slow.lib in_valid $(VIEWS_CHECK)/shifted_slow.lib
	! $(PYTHON_EXE) flow/check_views.py $(VIEWS_CHECK) $(TOP_VIEWS) --arcs views_kit \
	    --view slow=$(VIEWS_CHECK)/shifted_slow.lib > $(VIEWS_CHECK)/planted_shift.txt
	grep -m 2 "^MISS  slow: setup of in_valid" $(VIEWS_CHECK)/planted_shift.txt
	! $(PYTHON_EXE) flow/check_views.py $(VIEWS_CHECK) $(TOP_VIEWS) --arcs views_kit \
	    --view fast=$(TOP_VIEWS)/hilsar_acq_slow.lib > $(VIEWS_CHECK)/planted_swap.txt
	grep -m 2 "^MISS  fast: " $(VIEWS_CHECK)/planted_swap.txt
	$(PYTHON_EXE) flow/check_views.py $(VIEWS_CHECK) $(TOP_VIEWS) --arcs signoff_kit | tee $(VIEWS_CHECK)/signoff_kit.txt; \
	    exit $${PIPESTATUS[0]}

.PHONY: test-views

# ----------------------------------------------------------------------------
# Power intent on the final netlists
# ----------------------------------------------------------------------------

# The hand-off UPF is the RTL's, with the isolation strategy named in the
# top's final netlist: the enable net and the gate that clamps each output
# of the partition.
$(BUILD)/hilsar_acq/stamps/upf: $(BUILD)/hilsar_acq/final.odb FORCE
	$(call write_stamp,$(BUILD)/hilsar_acq/final.odb constraints/hilsar_acq.upf flow/common.tcl flow/upf_netlist.tcl,$(LAYOUT))

$(BUILD)/hilsar_acq/hilsar_acq.upf: $(BUILD)/hilsar_acq/stamps/upf
	$(LAYOUT) flow/upf_netlist.tcl > $(BUILD)/hilsar_acq/upf_netlist.log 2>&1; status=$$?; \
	    grep "^UPF\|^MISS\|^Error" $(BUILD)/hilsar_acq/upf_netlist.log; exit $$status

hilsar_acq-upf: $(BUILD)/hilsar_acq/hilsar_acq.upf

# The layout tool reads the hand-off UPF on both final netlists, and every
# name that it gives must be found there. The trace must first stop on three
# faults planted in the database: a clamp made an OR gate, a clamp enabled
# by another partition output, and a partition output left open. A copy of
# the UPF with the partition, the enable, the isolation supply and one clamp
# pin misspelt must fail too.
UPF_CHECK := $(BUILD)/upf_check

test-upf: $(BUILD)/hilsar_acq/hilsar_acq.upf
	@mkdir -p $(UPF_CHECK)
	! UPF_FAULT=clamp_or $(LAYOUT) flow/upf_netlist.tcl > $(UPF_CHECK)/clamp_or.log 2>&1
	grep "^MISS .* sg13g2_or2_1 .* while isolated" $(UPF_CHECK)/clamp_or.log
	! UPF_FAULT=enable_moved $(LAYOUT) flow/upf_netlist.tcl > $(UPF_CHECK)/enable_moved.log 2>&1
	grep -m 2 "^MISS .* reaches logic before a clamp" $(UPF_CHECK)/enable_moved.log
	! UPF_FAULT=open_output $(LAYOUT) flow/upf_netlist.tcl > $(UPF_CHECK)/open_output.log 2>&1
	grep "^MISS .* reaches no clamp" $(UPF_CHECK)/open_output.log
	sed -e 's/-elements {u_sweep}/-elements {u_swep}/' \
	    -e 's/\(-isolation_signal *[^ ]*\)/\1_x/' \
	    -e 's/\(-isolation_supply *\)SS_AO/\1SS_AX/' \
	    -e '0,/{u_rail\.[^ ]* X}/s/ X}/ Z}/' \
	    $(BUILD)/hilsar_acq/hilsar_acq.upf > $(UPF_CHECK)/planted.upf
	! UPF_FILE=$(UPF_CHECK)/planted.upf $(LAYOUT) flow/check_upf.tcl > $(UPF_CHECK)/planted.log 2>&1
	grep "^MISS .*u_swep" $(UPF_CHECK)/planted.log
	grep "^MISS .*isolation signal .*_x " $(UPF_CHECK)/planted.log
	grep "^MISS .*isolation cell pin .*/Z " $(UPF_CHECK)/planted.log
	grep "^MISS .*supply set SS_AX " $(UPF_CHECK)/planted.log
	$(LAYOUT) flow/check_upf.tcl > $(UPF_CHECK)/check_upf.log 2>&1; status=$$?; \
	    grep "^UPF\|^NOTE\|^MISS\|^Error" $(UPF_CHECK)/check_upf.log; exit $$status

.PHONY: hilsar_acq-upf test-upf

# Hand-off
# ----------------------------------------------------------------------------


HANDOFF_MODES := func func_swoff bist shift
HANDOFF_SDC   := $(foreach mode,$(HANDOFF_MODES),$(BUILD)/hilsar_acq/views/hilsar_acq_$(mode).sdc)
HANDOFF_SDC_INPUTS := $(BUILD)/hilsar_acq/final.def $(BUILD)/hilsar_acq/views/hilsar_acq_slow.spef \
                      $(BUILD)/acq_sweep/views/acq_sweep.lef $(BUILD)/acq_sweep/views/acq_sweep_slow.lib \
                      flow/common.tcl flow/hilsar_acq/setup.tcl flow/handoff_sdc.tcl $(call sdc_files,hilsar_acq)

# The stamp hashes the final layout without naming its rule, so that the
# hand-off never lays anything out. In a whole build the SDC follows the
# views, and the top's sign-off compares both with the committed copies.
$(BUILD)/hilsar_acq/stamps/sdc: FORCE
	$(call write_stamp,$(HANDOFF_SDC_INPUTS),$(STA_SESSION))

$(BUILD)/hilsar_acq/views/hilsar_acq_%.sdc: $(BUILD)/hilsar_acq/stamps/sdc
	MODE=$* $(STA_SESSION) flow/handoff_sdc.tcl > $(BUILD)/hilsar_acq/sdc_$*.log 2>&1 || (tail -20 $(BUILD)/hilsar_acq/sdc_$*.log; exit 1)

handoff-sdc: $(HANDOFF_SDC)

hilsar_acq-sdc: hilsar_acq-views
	$(MAKE) --no-print-directory handoff-sdc

hilsar_acq-signoff: hilsar_acq-sdc

# Every view of release 1.2, each checked against the sign-off run that read
# or wrote it, and compared file by file with release 1.1's hand-off, which
# make release-1.1 rebuilds
HANDOFF_FLAGS := --release 1.2
HANDOFF_1.1   := $(BUILD)/releases/1.1/build/handoff/MANIFEST.tsv

handoff: handoff-sdc
	python3 flow/handoff.py --build $(BUILD) $(HANDOFF_FLAGS) --compare-manifest $(HANDOFF_1.1) --out $(BUILD)/handoff

# The hand-off SDC of every mode timed afresh against the sign-off's slack,
# then two planted copies that must fail: one with the clk period cut, one
# that sources a script
PLANTED_SDC := $(BUILD)/handoff_check/planted

test-handoff-sdc: handoff
	STA_SESSION="$(STA_SESSION)" python3 flow/check_handoff_sdc.py --handoff $(BUILD)/handoff --out $(BUILD)/handoff_check
	rm -rf $(PLANTED_SDC) && mkdir -p $(PLANTED_SDC)
	sed 's/^create_clock -name clk -period 7.142000 /create_clock -name clk -period 6.800000 /' \
	    $(BUILD)/handoff/sdc/hilsar_acq_func.sdc > $(PLANTED_SDC)/hilsar_acq_func.sdc
	sed '$$a source /opt/signoff/sdc.tcl' $(BUILD)/handoff/sdc/hilsar_acq_bist.sdc > $(PLANTED_SDC)/hilsar_acq_bist.sdc
	STA_SESSION="$(STA_SESSION)" python3 flow/check_handoff_sdc.py --handoff $(BUILD)/handoff \
	    --sdc-dir $(PLANTED_SDC) --modes func bist --out $(PLANTED_SDC) > $(PLANTED_SDC)/result.txt; \
	    status=$$?; cat $(PLANTED_SDC)/result.txt; test $$status -eq 1 \
	    && grep -q "^  func slow_1p08V_125C: setup slack" $(PLANTED_SDC)/result.txt \
	    && grep -q "hilsar_acq_bist.sdc:[0-9]*: runs source" $(PLANTED_SDC)/result.txt

# The hand-off on a linked copy of the build with two planted faults, a
# view of the top dated before its layout and a partition Liberty unlike
# the one that the top's run read, which must stop it. A third run on the
# build itself compares with a copy of release 1.1 whose top LEF was
# changed, which the frozen outline must refuse.
HANDOFF_TEST := $(BUILD)/handoff_test

test-handoff: handoff
	rm -rf $(HANDOFF_TEST) && mkdir -p $(HANDOFF_TEST)/build/signoff
	cp -as $(abspath $(BUILD))/acq_sweep $(abspath $(BUILD))/hilsar_acq $(HANDOFF_TEST)/build/
	ln -s $(abspath $(BUILD))/signoff/acq_sweep $(abspath $(BUILD))/signoff/hilsar_acq $(HANDOFF_TEST)/build/signoff/
	cp --remove-destination $(BUILD)/hilsar_acq/views/hilsar_acq_typ.lib $(HANDOFF_TEST)/build/hilsar_acq/views/
	touch -r $(BUILD)/hilsar_acq/final.odb -d "-1 hour" $(HANDOFF_TEST)/build/hilsar_acq/views/hilsar_acq_typ.lib
	cp --remove-destination $(BUILD)/acq_sweep/views/acq_sweep_fast.lib $(HANDOFF_TEST)/build/acq_sweep/views/
	echo "/* planted */" >> $(HANDOFF_TEST)/build/acq_sweep/views/acq_sweep_fast.lib
	python3 flow/handoff.py --build $(HANDOFF_TEST)/build $(HANDOFF_FLAGS) \
	    --compare-manifest $(HANDOFF_1.1) --out $(HANDOFF_TEST)/handoff 2> $(HANDOFF_TEST)/errors.txt; \
	    status=$$?; cat $(HANDOFF_TEST)/errors.txt; test $$status -eq 1 && test ! -e $(HANDOFF_TEST)/handoff \
	    && grep -q "hilsar_acq/views/hilsar_acq_typ.lib: older than the final layout of hilsar_acq" $(HANDOFF_TEST)/errors.txt \
	    && grep -q "acq_sweep_fast.lib: differs from the file that the hilsar_acq run read" $(HANDOFF_TEST)/errors.txt
	mkdir -p $(HANDOFF_TEST)/handoff_1.1 && cp -as $(abspath $(dir $(HANDOFF_1.1)))/. $(HANDOFF_TEST)/handoff_1.1/
	cp --remove-destination $(dir $(HANDOFF_1.1))lef/hilsar_acq.lef $(HANDOFF_TEST)/handoff_1.1/lef/
	cp --remove-destination $(HANDOFF_1.1) $(HANDOFF_TEST)/handoff_1.1/
	echo "# planted" >> $(HANDOFF_TEST)/handoff_1.1/lef/hilsar_acq.lef
	sed -i "s|^[0-9a-f]*\(\tlef/hilsar_acq.lef\t\)|$$(sha256sum $(HANDOFF_TEST)/handoff_1.1/lef/hilsar_acq.lef | cut -c1-64)\1|" \
	    $(HANDOFF_TEST)/handoff_1.1/MANIFEST.tsv
	python3 flow/handoff.py --build $(BUILD) $(HANDOFF_FLAGS) \
	    --compare-manifest $(HANDOFF_TEST)/handoff_1.1/MANIFEST.tsv --out $(HANDOFF_TEST)/handoff \
	    2> $(HANDOFF_TEST)/frozen_errors.txt > /dev/null; \
	    status=$$?; cat $(HANDOFF_TEST)/frozen_errors.txt; test $$status -eq 1 && test ! -e $(HANDOFF_TEST)/handoff \
	    && grep -q "lef/hilsar_acq.lef: differs from release 1.1, though the hilsar_acq run holds ports, pins and outline frozen" \
	        $(HANDOFF_TEST)/frozen_errors.txt

# Committed copies of the top's views, which its sign-off holds equal to a
# fresh build. Only views that name their make target are taken.
COMMITTED_VIEWS := hilsar_acq.lef $(foreach corner,slow typ fast,hilsar_acq_$(corner).lib) \
                   $(foreach mode,$(HANDOFF_MODES),hilsar_acq_$(mode).sdc)

update-views: handoff-sdc
	mkdir -p views/hilsar_acq
	for view in $(COMMITTED_VIEWS); do \
	    head -1 $(BUILD)/hilsar_acq/views/$$view | grep -q "Generated by make hilsar_acq-" \
	        || { echo "$$view: not written by this flow's views or SDC step"; exit 1; }; \
	    cp $(BUILD)/hilsar_acq/views/$$view views/hilsar_acq/$$view; \
	done

.PHONY: handoff-sdc hilsar_acq-sdc handoff test-handoff-sdc test-handoff update-views

# ----------------------------------------------------------------------------
# Earlier releases
# ----------------------------------------------------------------------------

# Each release is rebuilt from a clone of its own commit, in
# build/releases/NAME, by that commit's make signoff and make handoff.
RELEASE_COMMITS := 1.0=d1ac786 1.1=f04604f
release_commit   = $(patsubst $(1)=%,%,$(filter $(1)=%,$(RELEASE_COMMITS)))

$(BUILD)/releases/%/build/handoff/MANIFEST.tsv:
	@test -n "$(call release_commit,$*)" || { echo "release $* has no commit"; exit 1; }
	rm -rf $(BUILD)/releases/$* && mkdir -p $(BUILD)/releases
	git clone -q --no-checkout . $(BUILD)/releases/$*
	git -C $(BUILD)/releases/$* checkout -q $(call release_commit,$*)
	$(MAKE) -C $(BUILD)/releases/$* signoff SIGNOFF_CORES=$(SIGNOFF_CORES)
	$(MAKE) -C $(BUILD)/releases/$* handoff

release-1.0 release-1.1: release-%: $(BUILD)/releases/%/build/handoff/MANIFEST.tsv

.PHONY: release-1.0 release-1.1
