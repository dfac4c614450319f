# ============================================================================
# eco1.mk  ECO 1, lock hysteresis on the routed top
# ============================================================================

# Release 1.0's sources and scripts stay as they are. The ECO patches a copy
# of the sources in $(ECO1)/src, synthesizes it, and edits release 1.0's
# final database of the top into $(ECO1)/hilsar_acq. The partition is not
# touched, and $(ECO1)/acq_sweep links to its build.
ECO1         := $(BUILD)/eco1
ECO1_SRC     := $(ECO1)/src
ECO1_PATCHES := $(sort $(wildcard eco/eco1/*.patch))
ECO1_COPIED  := rtl tb model tests/cases constraints
ECO1_INPUTS   = $(shell find $(ECO1_COPIED) -type f | sort)

# ----------------------------------------------------------------------------
# Patched sources
# ----------------------------------------------------------------------------

# The patched model writes every vector file again, and each file that
# release 1.0 has must come out equal byte for byte.
$(ECO1)/stamps/src: FORCE
	$(call write_stamp,$(ECO1_INPUTS) $(ECO1_PATCHES),patch -p1)

$(ECO1_SRC)/stamp: $(ECO1)/stamps/src
	rm -rf $(ECO1_SRC) && mkdir -p $(ECO1_SRC)/tests
	cp -r rtl tb model constraints $(ECO1_SRC)/
	cp -r tests/cases $(ECO1_SRC)/tests/
	for patch in $(ECO1_PATCHES); do patch -s -p1 -d $(ECO1_SRC) < $$patch || exit 1; done
	python3 $(ECO1_SRC)/model/gen_vectors.py
	for file in tests/cases/*; do \
	    cmp -s $$file $(ECO1_SRC)/$$file || { echo "eco1: $$file differs after the patched model"; exit 1; }; \
	done
	touch $@

eco1-src: $(ECO1_SRC)/stamp

# ----------------------------------------------------------------------------
# Synthesis of the patched RTL
# ----------------------------------------------------------------------------

$(ECO1)/stamps/synth: $(ECO1_SRC)/stamp FORCE
	$(call write_stamp,$(addprefix $(ECO1_SRC)/,$(RTL_FILES) $(call sdc_files,hilsar_acq)) $(SYNTH_SCRIPTS),$(SYNTHESIS))

$(ECO1)/hilsar_acq/synth.v: $(ECO1)/stamps/synth
	mkdir -p $(ECO1)/hilsar_acq
	cd $(ECO1_SRC) && $(SYNTHESIS:tools/%=$(CURDIR)/tools/%) hilsar_acq $(abspath $(ECO1))/hilsar_acq \
	    > $(abspath $(ECO1))/hilsar_acq/synth.log 2>&1 || (tail -20 $(ECO1)/hilsar_acq/synth.log; exit 1)

eco1-synth: $(ECO1)/hilsar_acq/synth.v

.PHONY: eco1-src eco1-synth

# ----------------------------------------------------------------------------
# ECO on release 1.0's routed top
# ----------------------------------------------------------------------------

ECO1_START  := $(BUILD)/hilsar_acq/final.odb
ECO1_LIBS   := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
               $(foreach size,256x64 256x48 256x32,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib) \
               $(BUILD)/acq_sweep/views/acq_sweep_slow.lib

# The partition and the sign-off runs are release 1.0's, reached by links.
$(ECO1)/links:
	mkdir -p $(ECO1)
	ln -sfn ../acq_sweep $(ECO1)/acq_sweep
	ln -sfn ../signoff $(ECO1)/signoff
	touch $@

$(ECO1)/stamps/edits: $(ECO1)/hilsar_acq/synth.v $(ECO1_START) $(BUILD)/acq_sweep/views/acq_sweep.lef FORCE
	$(call write_stamp,$(ECO1)/hilsar_acq/synth.v $(BUILD)/hilsar_acq/synth.v $(BUILD)/hilsar_acq/final.v $(ECO1_LIBS) flow/eco_cones.py,python3)

$(ECO1)/hilsar_acq/eco1_edits.txt: $(ECO1)/stamps/edits
	python3 flow/eco_cones.py --old $(BUILD)/hilsar_acq/synth.v --new $(ECO1)/hilsar_acq/synth.v \
	    --layout $(BUILD)/hilsar_acq/final.v $(addprefix --liberty ,$(ECO1_LIBS)) \
	    --prefix eco1 --edits $@ | tee $(ECO1)/hilsar_acq/eco1_cones.log

$(ECO1)/stamps/eco: $(ECO1)/hilsar_acq/eco1_edits.txt $(ECO1)/links FORCE
	$(call write_stamp,$(ECO1)/hilsar_acq/eco1_edits.txt $(ECO1_START) $(call partition_libs,hilsar_acq) flow/common.tcl flow/scan.tcl flow/report.tcl flow/hilsar_acq/setup.tcl flow/hilsar_acq/eco1.tcl $(call sdc_files,hilsar_acq),$(LAYOUT))

$(ECO1)/hilsar_acq/final.odb: $(ECO1)/stamps/eco
	BUILD_DIR=$(abspath $(ECO1)) ECO_START=$(abspath $(ECO1_START)) ECO_EDITS=$(abspath $(ECO1))/hilsar_acq/eco1_edits.txt ECO_PREFIX=eco1 \
	    $(LAYOUT) flow/hilsar_acq/eco1.tcl > $(ECO1)/hilsar_acq/final.log 2>&1 || (tail -20 $(ECO1)/hilsar_acq/final.log; exit 1)

eco1-edits: $(ECO1)/hilsar_acq/eco1_edits.txt
eco1-layout: $(ECO1)/hilsar_acq/final.odb

.PHONY: eco1-edits eco1-layout

# ----------------------------------------------------------------------------
# GDS, views and hand-off SDC of the ECO's top
# ----------------------------------------------------------------------------

# The stages of release 1.0's top run here on the ECO's final layout.
ECO1_ENV := BUILD_DIR=$(abspath $(ECO1))

$(ECO1)/stamps/gds: $(ECO1)/hilsar_acq/final.odb FORCE
	$(call write_stamp,$(ECO1)/hilsar_acq/final.def $(GDS_SCRIPTS),$(PYTHON_EXE))

$(ECO1)/hilsar_acq/final.gds: $(ECO1)/stamps/gds
	$(ECO1_ENV) $(PYTHON_EXE) flow/gds.py hilsar_acq > $(ECO1)/hilsar_acq/final_gds.log 2>&1 \
	    || (tail -20 $(ECO1)/hilsar_acq/final_gds.log; exit 1)

$(ECO1)/stamps/views: $(ECO1)/hilsar_acq/final.odb FORCE
	$(call write_stamp,$(ECO1)/hilsar_acq/final.odb $(call partition_libs,hilsar_acq) $(call VIEWS_SCRIPTS,hilsar_acq) $(call sdc_files,hilsar_acq),$(LAYOUT) $(STA_SESSION))

$(ECO1)/hilsar_acq/views/hilsar_acq.lef: $(ECO1)/stamps/views
	$(ECO1_ENV) LEVEL=hilsar_acq $(STA_SESSION) flow/extract.tcl > $(ECO1)/hilsar_acq/extract.log 2>&1 \
	    || { tail -20 $(ECO1)/hilsar_acq/extract.log; exit 1; }
	for corner in fast typ slow; do \
	    $(ECO1_ENV) LEVEL=hilsar_acq VIEW_CORNER=$$corner $(LAYOUT) flow/views.tcl > $(ECO1)/hilsar_acq/views_$$corner.log 2>&1 \
	        || { tail -20 $(ECO1)/hilsar_acq/views_$$corner.log; exit 1; }; \
	done

ECO1_SDC := $(foreach mode,$(HANDOFF_MODES),$(ECO1)/hilsar_acq/views/hilsar_acq_$(mode).sdc)

$(ECO1)/stamps/sdc: FORCE
	$(call write_stamp,$(subst $(BUILD)/hilsar_acq/,$(ECO1)/hilsar_acq/,$(HANDOFF_SDC_INPUTS)),$(STA_SESSION))

$(ECO1)/hilsar_acq/views/hilsar_acq_%.sdc: $(ECO1)/stamps/sdc
	$(ECO1_ENV) MODE=$* $(STA_SESSION) flow/handoff_sdc.tcl > $(ECO1)/hilsar_acq/sdc_$*.log 2>&1 \
	    || (tail -20 $(ECO1)/hilsar_acq/sdc_$*.log; exit 1)

eco1-gds: $(ECO1)/hilsar_acq/final.gds
eco1-views: $(ECO1)/hilsar_acq/views/hilsar_acq.lef
eco1-sdc: eco1-views
	$(MAKE) --no-print-directory $(ECO1_SDC)

.PHONY: eco1-gds eco1-views eco1-sdc

# ----------------------------------------------------------------------------
# Sign-off of the ECO
# ----------------------------------------------------------------------------

# The ECO's sign-off reads the partition's run through its levels check, and
# follows the top's own, so that one whole sign-off runs at a time.
eco1-signoff: eco1-src eco1-gds eco1-sdc eco1-check-except acq_sweep-signoff hilsar_acq-signoff
	signoff run signoff/hilsar_acq_eco1.toml -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS)

# The patched bench, its coverage and mutants, as CI runs them
test-function-eco1: eco1-src
	signoff run signoff/hilsar_acq_eco1.toml --only lock,design,bench,coverage,mutants -j 4 --out $(BUILD)/signoff/hilsar_acq_eco1_bench

test: test-function-eco1

# make and make signoff build and judge the ECO as well, and its own checks
# follow its sign-off, whose parasitics they read.
all: eco1-gds eco1-sdc

eco1-signoff-checks: eco1-signoff
	$(MAKE) --no-print-directory eco1-own-checks

signoff: eco1-signoff-checks

.PHONY: eco1-signoff test-function-eco1 eco1-signoff-checks

# Committed copies of release 1.1's views of the top, which the ECO's
# sign-off holds equal to a fresh build
ECO1_VIEWS := views/hilsar_acq_eco1

eco1-update-views: eco1-sdc
	mkdir -p $(ECO1_VIEWS)
	for view in $(COMMITTED_VIEWS); do \
	    cp $(ECO1)/hilsar_acq/views/$$view $(ECO1_VIEWS)/$$view || exit 1; \
	done

# The except list of the ECO's frozen table names the cells that its layout
# script removed, and must agree with the last run of that script.
eco1-check-except: $(ECO1)/hilsar_acq/final.odb
	python3 flow/eco_except.py signoff/hilsar_acq_eco1.toml $(ECO1)/hilsar_acq/eco1_changes.txt \
	    --sink 'u_regfile.lock_hysteresis*' --check

.PHONY: eco1-update-views eco1-check-except

# ----------------------------------------------------------------------------
# Own checks on the ECO's layout
# ----------------------------------------------------------------------------

# The project's own checks of make signoff, on the ECO's top with release
# 1.0's partition. They read the layout, views and sign-off runs in $(ECO1)
# and the patched sources in $(ECO1_SRC), and write their results in $(ECO1).
# None depends on a layout rule, so the ECO's layout, GDS and views must be
# built first, and a check with an input missing fails.
ECO1_CHECK_ENV   := BUILD_DIR=$(abspath $(ECO1)) SOURCE_DIR=$(ECO1_SRC)
ECO1_NETLIST_ENV := CHECK_BUILD=$(ECO1) SOURCE_DIR=$(ECO1_SRC) SIMULATION="$(SIMULATION_NETLIST)" LAYOUT="$(LAYOUT)"
ECO1_NETLISTS    := $(ECO1)/hilsar_acq/final.odb $(ECO1)/acq_sweep/final.odb
ECO1_VIEWS_CHECK := $(ECO1)/views_check
ECO1_TOP_VIEWS   := $(ECO1)/hilsar_acq/views
ECO1_UPF         := $(ECO1)/hilsar_acq/hilsar_acq.upf
ECO1_UPF_CHECK   := $(ECO1)/upf_check
ECO1_CHECKS      := xreset iso scan-shift bist-netlist iso-netlist flat views upf floorplan-top kit-macros

# Inputs that must exist
define eco1_require
@for file in $(1); do test -e $$file || { echo "$@: $$file is missing"; exit 1; }; done
endef

# Four-state checks of the patched RTL: no control output unknown after
# reset, and isolation with VDD_SW off
eco1-test-xreset:
	$(call eco1_require,$(ECO1_SRC)/rtl/files.f)
	CHECK_BUILD=$(ECO1) SOURCE_DIR=$(ECO1_SRC) SIMULATION="$(SIMULATION)" tests/xreset/run.sh

eco1-test-iso:
	$(call eco1_require,$(ECO1_SRC)/rtl/files.f)
	CHECK_BUILD=$(ECO1) SOURCE_DIR=$(ECO1_SRC) SIMULATION="$(SIMULATION)" tests/iso/run.sh

# Scan flush, March C- and isolation on the final netlists
eco1-test-scan-shift:
	$(call eco1_require,$(ECO1_NETLISTS) $(ECO1)/hilsar_acq/scan_chains.txt $(ECO1)/acq_sweep/scan_chains.txt)
	$(ECO1_NETLIST_ENV) tests/scan_shift/run.sh

eco1-test-bist-netlist:
	$(call eco1_require,$(ECO1_NETLISTS) $(ECO1_SRC)/rtl/acq_pkg.sv)
	$(ECO1_NETLIST_ENV) tests/bist_netlist/run.sh

eco1-test-iso-netlist:
	$(call eco1_require,$(ECO1_NETLISTS) $(ECO1_SRC)/tests/cases)
	$(ECO1_NETLIST_ENV) tests/iso_netlist/run.sh

# Flat timing in every mode
eco1-test-flat:
	$(call eco1_require,$(ECO1)/hilsar_acq/final.def $(ECO1)/acq_sweep/final.def $(ECO1)/signoff $(ECO1_SRC)/constraints)
	@mkdir -p $(ECO1)/flat
	$(ECO1_CHECK_ENV) $(LAYOUT) flow/flat_timing.tcl > $(ECO1)/flat/flat_timing.log 2>&1; status=$$?; \
	    cat $(ECO1)/flat/summary.txt 2>/dev/null || tail -5 $(ECO1)/flat/flat_timing.log; exit $$status

# Timing views of the top against its flat layout, with both planted faults
eco1-test-views:
	$(call eco1_require,$(foreach corner,slow typ fast,$(ECO1_TOP_VIEWS)/hilsar_acq_$(corner).lib \
	    $(ECO1_TOP_VIEWS)/hilsar_acq_$(corner).spef $(ECO1)/acq_sweep/views/acq_sweep_$(corner).spef) \
	    $(ECO1)/hilsar_acq/final.def $(ECO1)/signoff $(ECO1_SRC)/constraints)
	@mkdir -p $(ECO1_VIEWS_CHECK)
	for parasitics in views signoff; do \
	    for corner in slow typ fast; do \
	        $(ECO1_CHECK_ENV) VIEW_CORNER=$$corner VIEW_PARASITICS=$$parasitics $(LAYOUT) flow/view_arcs.tcl \
	            > $(ECO1_VIEWS_CHECK)/arcs_$${corner}_$$parasitics.log 2>&1 \
	            || { tail -20 $(ECO1_VIEWS_CHECK)/arcs_$${corner}_$$parasitics.log; exit 1; }; \
	    done; \
	done
	$(PYTHON_EXE) flow/check_views.py $(ECO1_VIEWS_CHECK) $(ECO1_TOP_VIEWS) --arcs views_kit > $(ECO1_VIEWS_CHECK)/views_kit.txt; \
	    status=$$?; tail -1 $(ECO1_VIEWS_CHECK)/views_kit.txt; exit $$status
	$(PYTHON_EXE) flow/check_views.py $(ECO1_VIEWS_CHECK) $(ECO1_TOP_VIEWS) \
	    --shift $(ECO1_TOP_VIEWS)/hilsar_acq_slow.lib in_valid $(ECO1_VIEWS_CHECK)/shifted_slow.lib
	! $(PYTHON_EXE) flow/check_views.py $(ECO1_VIEWS_CHECK) $(ECO1_TOP_VIEWS) --arcs views_kit \
	    --view slow=$(ECO1_VIEWS_CHECK)/shifted_slow.lib > $(ECO1_VIEWS_CHECK)/planted_shift.txt
	grep -m 2 "^MISS  slow: setup of in_valid" $(ECO1_VIEWS_CHECK)/planted_shift.txt
	! $(PYTHON_EXE) flow/check_views.py $(ECO1_VIEWS_CHECK) $(ECO1_TOP_VIEWS) --arcs views_kit \
	    --view fast=$(ECO1_TOP_VIEWS)/hilsar_acq_slow.lib > $(ECO1_VIEWS_CHECK)/planted_swap.txt
	grep -m 2 "^MISS  fast: " $(ECO1_VIEWS_CHECK)/planted_swap.txt
	$(PYTHON_EXE) flow/check_views.py $(ECO1_VIEWS_CHECK) $(ECO1_TOP_VIEWS) --arcs signoff_kit | tee $(ECO1_VIEWS_CHECK)/signoff_kit.txt; \
	    exit $${PIPESTATUS[0]}

# Hand-off UPF from the ECO's final database and the patched RTL's UPF.
# A stand-in tree whose hilsar_acq links to release 1.0's build would have
# release 1.0's UPF overwritten, so there ECO1_UPF must name another file.
$(ECO1)/stamps/upf: FORCE
	$(call write_stamp,$(ECO1)/hilsar_acq/final.odb $(ECO1_SRC)/constraints/hilsar_acq.upf flow/common.tcl flow/upf_netlist.tcl,$(LAYOUT))

$(ECO1_UPF): $(ECO1)/stamps/upf
	@test "$$(realpath -m $(@D))" != "$$(realpath -m $(BUILD)/hilsar_acq)" \
	    || { echo "$@ is release 1.0's UPF, so ECO1_UPF must name another file"; exit 1; }
	$(call eco1_require,$(ECO1)/hilsar_acq/final.odb $(ECO1_SRC)/constraints/hilsar_acq.upf)
	@mkdir -p $(ECO1_UPF_CHECK)
	$(ECO1_CHECK_ENV) UPF_FILE=$@ $(LAYOUT) flow/upf_netlist.tcl > $(ECO1_UPF_CHECK)/upf_netlist.log 2>&1; status=$$?; \
	    grep "^UPF\|^MISS\|^Error" $(ECO1_UPF_CHECK)/upf_netlist.log; exit $$status

# The UPF on both final netlists, with the planted faults of test-upf
eco1-test-upf: $(ECO1_UPF)
	@mkdir -p $(ECO1_UPF_CHECK)
	! $(ECO1_CHECK_ENV) UPF_FAULT=clamp_or $(LAYOUT) flow/upf_netlist.tcl > $(ECO1_UPF_CHECK)/clamp_or.log 2>&1
	grep "^MISS .* sg13g2_or2_1 .* while isolated" $(ECO1_UPF_CHECK)/clamp_or.log
	! $(ECO1_CHECK_ENV) UPF_FAULT=enable_moved $(LAYOUT) flow/upf_netlist.tcl > $(ECO1_UPF_CHECK)/enable_moved.log 2>&1
	grep -m 2 "^MISS .* reaches logic before a clamp" $(ECO1_UPF_CHECK)/enable_moved.log
	! $(ECO1_CHECK_ENV) UPF_FAULT=open_output $(LAYOUT) flow/upf_netlist.tcl > $(ECO1_UPF_CHECK)/open_output.log 2>&1
	grep "^MISS .* reaches no clamp" $(ECO1_UPF_CHECK)/open_output.log
	sed -e 's/-elements {u_sweep}/-elements {u_swep}/' \
	    -e 's/\(-isolation_signal *[^ ]*\)/\1_x/' \
	    -e 's/\(-isolation_supply *\)SS_AO/\1SS_AX/' \
	    -e '0,/{u_rail\.[^ ]* X}/s/ X}/ Z}/' \
	    $(ECO1_UPF) > $(ECO1_UPF_CHECK)/planted.upf
	! $(ECO1_CHECK_ENV) UPF_FILE=$(ECO1_UPF_CHECK)/planted.upf $(LAYOUT) flow/check_upf.tcl > $(ECO1_UPF_CHECK)/planted.log 2>&1
	grep "^MISS .*u_swep" $(ECO1_UPF_CHECK)/planted.log
	grep "^MISS .*isolation signal .*_x " $(ECO1_UPF_CHECK)/planted.log
	grep "^MISS .*isolation cell pin .*/Z " $(ECO1_UPF_CHECK)/planted.log
	grep "^MISS .*supply set SS_AX " $(ECO1_UPF_CHECK)/planted.log
	$(ECO1_CHECK_ENV) UPF_FILE=$(ECO1_UPF) $(LAYOUT) flow/check_upf.tcl > $(ECO1_UPF_CHECK)/check_upf.log 2>&1; status=$$?; \
	    grep "^UPF\|^NOTE\|^MISS\|^Error" $(ECO1_UPF_CHECK)/check_upf.log; exit $$status

# Floorplan and chains 4 to 7 through the clamps. The ECO has no placement
# stage of its own, so only its final layout is checked, where utilization
# is reported and not judged.
eco1-test-floorplan-top:
	$(call eco1_require,$(ECO1)/hilsar_acq/6_final.def $(ECO1)/acq_sweep/views/acq_sweep.lef)
	$(ECO1_CHECK_ENV) LEVEL=hilsar_acq STAGE=6_final openroad -no_init -no_splash -exit flow/check_floorplan.tcl
	! $(ECO1_CHECK_ENV) LEVEL=hilsar_acq STAGE=6_final CHECK_FAULT=clamp_cut openroad -no_init -no_splash -exit flow/check_floorplan.tcl \
	    > $(ECO1)/floorplan_clamp_fault.log 2>&1 \
	    || { echo "eco1-test-floorplan-top: a partition output cut from its clamp passed"; exit 1; }
	grep "^MISS  clamps: " $(ECO1)/floorplan_clamp_fault.log

# The kit's SRAMs in the ECO's GDS, and a planted box that must fail
eco1-test-kit-macros:
	$(call eco1_require,$(ECO1)/hilsar_acq/final.gds)
	@mkdir -p $(ECO1)/kit_macros
	$(PYTHON_EXE) flow/check_kit_macros.py $(ECO1)/hilsar_acq/final.gds
	$(PYTHON_EXE) flow/check_kit_macros.py $(ECO1)/hilsar_acq/final.gds --plant $(ECO1)/kit_macros/planted_macro.gds
	! $(PYTHON_EXE) flow/check_kit_macros.py $(ECO1)/kit_macros/planted_macro.gds > $(ECO1)/kit_macros/planted.txt
	grep "^FAIL .* on 8/0 (1 shapes)" $(ECO1)/kit_macros/planted.txt
	rm -f $(ECO1)/kit_macros/planted_macro.gds

eco1-own-checks: $(addprefix eco1-test-,$(ECO1_CHECKS))

.PHONY: eco1-own-checks $(addprefix eco1-test-,$(ECO1_CHECKS))
