THREADS ?= 4
ROUTE_THREADS ?= 8
SIGNOFF_THREADS ?= 7
STRICT ?= 1
LEVEL ?= mbf_partition
export THREADS STRICT

PARTITION_FILES ?= rtl/partition/files.f
TOP_FILES ?= rtl/top/files.f
PARTITION_SDC ?= constraints/mbf_partition.sdc
TOP_SDC ?= constraints/mbf_top.sdc

FLOW_LIB := flow/lib/kit.tcl flow/lib/util.tcl
PARTITION_VIEWS := build/mbf_partition/mbf_partition.lef $(foreach corner,slow typ fast,build/mbf_partition/mbf_partition_$(corner).lib)

# The top is built on the routed partition. PARTITION_SOURCE=4_cts lets
# it start from the partition's clock tree, with estimated timing.
PARTITION_SOURCE ?= final

.PHONY: all synth floorplan place cts grt drt eco-stage final abstract mbf_partition mbf_top views views-selftest axi-paths ctl-reset-paths ci ci-flow check-floorplan check-floorplan-selftest antenna-selftest clean FORCE
.DELETE_ON_ERROR:

all: mbf_partition mbf_top views-mbf_partition views-mbf_top

# A stage runs again when the content of its inputs changes. Each stamp
# holds the checksums of those inputs and is rewritten only when they
# differ, so a touched but unchanged file restarts nothing.
define stamp
	@mkdir -p $(@D)
	@{ echo "$(STAMP_VALUES)"; sha256sum $(filter-out FORCE,$^); } > $@.next
	@if cmp -s $@.next $@; then rm $@.next; else mv $@.next $@; fi
endef

define timed
	@mkdir -p build/$(1)/reports
	@start=$$(date +%s); $(2) || exit 1; \
	  echo "$(3) $$(( $$(date +%s) - start )) s" >> build/$(1)/reports/runtime.txt
endef

# $(1) level, $(2) file list, $(3) SDC, $(4) views of hardened blocks,
# $(5) their layouts
define level_rules
$(1)_RTL := $(2) $$(filter %.sv %.v %.svh,$$(shell cat $(2) 2>/dev/null))

build/$(1)/stamps/synth: STAMP_VALUES = $(2)
build/$(1)/stamps/synth: $$($(1)_RTL) flow/lib/synth.tcl flow/lib/kit.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

build/$(1)/synth.v: build/$(1)/stamps/synth
	$$(call timed,$(1),LEVEL=$(1) FILES="$(2)" TMPDIR=/tmp yosys -q -l build/$(1)/synth.log -c flow/lib/synth.tcl,synth)

build/$(1)/stamps/floorplan: STAMP_VALUES = $(3)
build/$(1)/stamps/floorplan: build/$(1)/synth.v build/$(1)/kept_cells.txt $(3) $(4) $(FLOW_LIB) flow/lib/floorplan.tcl flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl FORCE
	$$(stamp)

build/$(1)/2_floorplan.odb: build/$(1)/stamps/floorplan
	$$(call timed,$(1),LEVEL=$(1) SDC=$(3) openroad -no_init -exit -log build/$(1)/floorplan.log flow/lib/floorplan.tcl > build/$(1)/floorplan.stdout 2>&1,floorplan)

build/$(1)/stamps/place: STAMP_VALUES = $(3)
build/$(1)/stamps/place: build/$(1)/2_floorplan.odb $(3) $(4) $(FLOW_LIB) flow/lib/place.tcl flow/lib/regions.tcl flow/lib/read_flops.tcl flow/lib/detour.tcl flow/lib/layout_image.py scripts/scan_stitch.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl FORCE
	$$(stamp)

build/$(1)/3_place.odb: build/$(1)/stamps/place
	$$(call timed,$(1),LEVEL=$(1) SDC=$(3) openroad -no_init -exit -log build/$(1)/place.log flow/lib/place.tcl > build/$(1)/place.stdout 2>&1,place)

build/$(1)/stamps/cts: STAMP_VALUES = $(3)
build/$(1)/stamps/cts: build/$(1)/3_place.odb $(3) $(4) $(FLOW_LIB) flow/lib/cts.tcl flow/lib/shift_hold.tcl flow/lib/fanout.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl FORCE
	$$(stamp)

build/$(1)/4_cts.odb: build/$(1)/stamps/cts
	$$(call timed,$(1),LEVEL=$(1) SDC=$(3) openroad -no_init -exit -log build/$(1)/cts.log flow/lib/cts.tcl > build/$(1)/cts.stdout 2>&1 && \
	  LEVEL=$(1) SDC=$(3) openroad -no_init -exit -log build/$(1)/shift_hold.log flow/lib/shift_hold.tcl > build/$(1)/shift_hold.stdout 2>&1,cts)

build/$(1)/stamps/grt: STAMP_VALUES = $(3)
build/$(1)/stamps/grt: build/$(1)/4_cts.odb $(3) $(4) $(FLOW_LIB) flow/lib/grt.tcl flow/lib/diodes.tcl flow/lib/fanout.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/balance.tcl) FORCE
	$$(stamp)

build/$(1)/5_grt.odb: build/$(1)/stamps/grt
	$$(call timed,$(1),LEVEL=$(1) SDC=$(3) openroad -no_init -exit -log build/$(1)/grt.log flow/lib/grt.tcl > build/$(1)/grt.stdout 2>&1,grt)

build/$(1)/stamps/drt: STAMP_VALUES = $(ROUTE_THREADS)
build/$(1)/stamps/drt: build/$(1)/5_grt.odb $(4) $(FLOW_LIB) flow/lib/drt.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

build/$(1)/5_route.odb: build/$(1)/stamps/drt
	$$(call timed,$(1),LEVEL=$(1) THREADS=$(ROUTE_THREADS) openroad -no_init -exit -log build/$(1)/drt.log flow/lib/drt.tcl > build/$(1)/drt.stdout 2>&1,drt)

build/$(1)/stamps/eco: STAMP_VALUES = $(3) $(ROUTE_THREADS)
build/$(1)/stamps/eco: build/$(1)/5_route.odb $(3) $(4) $(FLOW_LIB) flow/lib/eco.tcl flow/lib/cap_drivers.tcl flow/lib/fanout.tcl flow/$(1)/setup.tcl flow/$(1)/clock.tcl $(wildcard flow/$(1)/balance.tcl) FORCE
	$$(stamp)

build/$(1)/5_eco.odb: build/$(1)/stamps/eco
	$$(call timed,$(1),LEVEL=$(1) SDC=$(3) THREADS=$(ROUTE_THREADS) openroad -no_init -exit -log build/$(1)/eco.log flow/lib/eco.tcl > build/$(1)/eco.stdout 2>&1,eco)

# Every stamp sets its own values: make passes a target's variables on to
# its prerequisites, so a stamp without them took those of the target that
# asked for it, and the partition's final stage ran again under make
# mbf_top and make views in the fifth pass.
build/$(1)/stamps/final: STAMP_VALUES = final
build/$(1)/stamps/final: build/$(1)/5_eco.odb $(4) $(5) $(FLOW_LIB) flow/lib/final.tcl flow/lib/stream.py flow/lib/route_image.py flow/$(1)/setup.tcl FORCE
	$$(stamp)

build/$(1)/final.odb build/$(1)/final.gds build/$(1)/final.def build/$(1)/final.v build/$(1)/final.spef build/$(1)/final_slow.spef build/$(1)/final_fast.spef &: build/$(1)/stamps/final
	$$(call timed,$(1),LEVEL=$(1) openroad -no_init -exit -log build/$(1)/final.log flow/lib/final.tcl > build/$(1)/final.stdout 2>&1,final)

build/$(1)/kept_cells.txt: build/$(1)/synth.v
endef

$(eval $(call level_rules,mbf_partition,$(PARTITION_FILES),$(PARTITION_SDC),))
$(eval $(call level_rules,mbf_top,$(PARTITION_FILES) $(TOP_FILES),$(TOP_SDC),$(PARTITION_VIEWS),build/mbf_partition/mbf_partition.gds))

# PARTITION VIEWS
# One corner a session, so that no view gets another corner's delays.
build/mbf_partition/stamps/abstract: STAMP_VALUES = $(PARTITION_SDC) $(PARTITION_SOURCE)
build/mbf_partition/stamps/abstract: build/mbf_partition/$(PARTITION_SOURCE).odb $(PARTITION_SDC) $(FLOW_LIB) flow/lib/abstract.tcl flow/mbf_partition/setup.tcl FORCE
	$(stamp)

$(PARTITION_VIEWS) &: build/mbf_partition/stamps/abstract
	$(call timed,mbf_partition,for corner in slow typ fast; do LEVEL=mbf_partition CORNER=$$corner SOURCE=$(PARTITION_SOURCE) SDC=$(PARTITION_SDC) openroad -no_init -exit -log build/mbf_partition/abstract_$$corner.log flow/lib/abstract.tcl > build/mbf_partition/abstract_$$corner.stdout 2>&1 || exit 1; done,abstract)

build/mbf_partition/mbf_partition.gds: build/mbf_partition/final.gds
	cp $< $@

# HAND-OFF VIEWS
# Written from each level's final database into build/views/LEVEL. The
# GDS is already merged by the final stage, so it is checked and copied.
VIEW_CORNERS := slow typ fast
KIT_LAYOUTS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/gds/sg13g2_stdcell.gds $(foreach master,RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_1P_256x64_c2_bm_bist,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/gds/$(master).gds)

# $(1) level, $(2) SDC, $(3) views of hardened blocks
define view_rules
build/views/$(1)/stamps/views: STAMP_VALUES = $(2) $(VIEW_CORNERS)
build/views/$(1)/stamps/views: build/$(1)/final.odb $(2) $(3) $(FLOW_LIB) flow/lib/views.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

build/views/$(1)/$(1).lef build/views/$(1)/$(1)_pg.v $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(1)_$(corner).lib) &: build/views/$(1)/stamps/views
	@for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) CORNER=$$$$corner SDC=$(2) openroad -no_init -exit -log build/views/$(1)/views_$$$$corner.log flow/lib/views.tcl > build/views/$(1)/views_$$$$corner.stdout 2>&1 || { tail -n 20 build/views/$(1)/views_$$$$corner.log; exit 1; }; \
	done

# Port budgets refer to the register nearest the mean clock arrival,
# which differs by corner, so each mode has one SDC for each corner.
build/views/$(1)/stamps/sdc: STAMP_VALUES = $(2) $(VIEW_CORNERS)
build/views/$(1)/stamps/sdc: build/$(1)/final.v build/$(1)/final.spef build/$(1)/final_slow.spef build/$(1)/final_fast.spef $(2) $(3) $(FLOW_LIB) flow/lib/handoff_sdc.tcl flow/$(1)/setup.tcl FORCE
	$$(stamp)

$(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(1)_$(mode)_$(corner).sdc)) &: build/views/$(1)/stamps/sdc
	@for mode in func shift; do for corner in $(VIEW_CORNERS); do \
	  LEVEL=$(1) MODE=$$$$mode CORNER=$$$$corner SDC=$(2) openroad -no_init -exit -log build/views/$(1)/handoff_$$$${mode}_$$$$corner.log flow/lib/handoff_sdc.tcl > build/views/$(1)/handoff_$$$${mode}_$$$$corner.stdout 2>&1 || { tail -n 20 build/views/$(1)/handoff_$$$${mode}_$$$$corner.log; exit 1; }; \
	done; done

# Each hand-off SDC must time the block as the committed one does.
build/views/$(1)/reports/sdc_comparison.txt: build/views/$(1)/stamps/sdc $(foreach mode,func shift,$(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(1)_$(mode)_$(corner).sdc)) scripts/compare_sdc.sh scripts/compare_sdc.tcl scripts/compare_sdc.py
	@mkdir -p $$(@D)
	scripts/compare_sdc.sh $(1) build/views/$(1) build/views/$(1)/compare > $$@.next || { cat $$@.next; exit 1; }
	@mv $$@.next $$@
	@tail -n 1 $$@

build/views/$(1)/$(1).gds: build/$(1)/final.gds scripts/check_gds.py
	@mkdir -p $$(@D)
	$$$$PYTHON_EXE scripts/check_gds.py $$< $(1) $$(KIT_LAYOUTS)
	cp $$< $$@

build/views/$(1)/$(1).v: build/$(1)/final.v
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1)_typ.spef: build/$(1)/final.spef
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/$(1)_%.spef: build/$(1)/final_%.spef
	@mkdir -p $$(@D)
	cp $$< $$@

build/views/$(1)/pins_$(1).csv: build/$(1)/final.def scripts/pin_table.py
	@mkdir -p $$(@D)
	python3 scripts/pin_table.py $$< $$@

views-$(1): build/views/$(1)/$(1).gds build/views/$(1)/$(1).lef build/views/$(1)/$(1)_pg.v build/views/$(1)/$(1).v \
  $(foreach corner,$(VIEW_CORNERS),build/views/$(1)/$(1)_$(corner).lib build/views/$(1)/$(1)_$(corner).spef) \
  build/views/$(1)/reports/sdc_comparison.txt build/views/$(1)/pins_$(1).csv
endef

$(eval $(call view_rules,mbf_partition,$(PARTITION_SDC),))
$(eval $(call view_rules,mbf_top,$(TOP_SDC),$(PARTITION_VIEWS)))

views: views-mbf_partition views-mbf_top
	@test "$(PARTITION_SOURCE)" = final || { echo "views: the top was built on the partition's $(PARTITION_SOURCE) database, not its routed one"; exit 1; }

# A budget changed in a hand-off SDC must fail the comparison, and a layout
# with an abstract or empty cell the GDS check.
views-selftest: build/views/mbf_partition/mbf_partition_func_slow.sdc
	tests/cases/views_broken.sh

# NETLIST PATH CHECKS
# Each check passes on the synthesized top and must fail on a top
# synthesized from a patched copy of the RTL.
axi-paths: build/mbf_top/synth.v scripts/axi_paths.py
	tests/cases/axi_paths_broken.sh

ctl-reset-paths: build/mbf_top/synth.v scripts/ctl_reset_paths.py
	tests/cases/ctl_reset_paths_broken.sh

# TARGETS
synth: build/$(LEVEL)/synth.v
floorplan: build/$(LEVEL)/2_floorplan.odb
place: build/$(LEVEL)/3_place.odb
cts: build/$(LEVEL)/4_cts.odb
grt: build/$(LEVEL)/5_grt.odb
drt: build/$(LEVEL)/5_route.odb
eco-stage: build/$(LEVEL)/5_eco.odb
final: build/$(LEVEL)/final.gds
abstract: $(PARTITION_VIEWS)
mbf_partition: build/mbf_partition/mbf_partition.gds $(PARTITION_VIEWS)
mbf_top: build/mbf_top/final.gds

# SIGN-OFF
# Every level from a clean build to GDS, then scripts/signoff.sh: sign-off
# at each level and the project's own checks on the final netlists and
# databases.
signoff: all
	THREADS=$(SIGNOFF_THREADS) scripts/signoff.sh

# CI
ci:
	scripts/ci.sh

ci-flow:
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory place LEVEL=mbf_partition > build/ci-flow.log 2>&1 || { tail -n 30 build/ci-flow.log; echo "ci-flow: FAIL (see build/ci-flow.log)"; exit 1; }; \
	echo "ci-flow: PASS mbf_partition $$(cat build/mbf_partition/reports/place_summary.txt), $$(( $$(date +%s) - start )) s"

check-floorplan: build/$(LEVEL)/3_place.odb
	LEVEL=$(LEVEL) DATABASE=build/$(LEVEL)/3_place.odb openroad -no_init -exit scripts/check_floorplan.tcl

check-floorplan-selftest: build/mbf_partition/3_place.odb
	LEVEL=mbf_partition openroad -no_init -exit tests/cases/check_floorplan_broken.tcl
	@if LEVEL=mbf_partition DATABASE=build/check_floorplan_selftest/broken.odb \
	    openroad -no_init -exit scripts/check_floorplan.tcl > build/check_floorplan_selftest/check.log 2>&1; then \
	  cat build/check_floorplan_selftest/check.log; echo "check-floorplan-selftest: FAIL (the broken database passed)"; exit 1; \
	elif ! grep -q "^MISS.*is rotated" build/check_floorplan_selftest/check.log || \
	     ! grep -q "^MISS port adc_sample\[0\] has no buffer" build/check_floorplan_selftest/check.log || \
	     ! grep -q "^MISS chain 1 ends after .* without reaching scan_out\[1\]" build/check_floorplan_selftest/check.log; then \
	  cat build/check_floorplan_selftest/check.log; echo "check-floorplan-selftest: FAIL (a planted fault was not reported)"; exit 1; \
	else \
	  grep "^MISS" build/check_floorplan_selftest/check.log; echo "check-floorplan-selftest: PASS (the check failed on the broken database)"; \
	fi

# Both inverters of the broken layout must be flagged, two gates each, the
# second one although a driver joins its plate on Metal4.
antenna-selftest:
	@mkdir -p build/antenna_selftest
	$$PYTHON_EXE tests/cases/antenna_broken.py build/antenna_selftest/antenna_broken.gds
	@if scripts/antenna_strict.sh build/antenna_selftest/antenna_broken.gds antenna_broken build/antenna_selftest/check \
	    > build/antenna_selftest/check.log 2>&1; then \
	  cat build/antenna_selftest/check.log; echo "antenna-selftest: FAIL (the broken layout passed)"; exit 1; \
	elif ! grep -q "^antenna_strict: FAIL .* markers in .*Ant.b_Metal3" build/antenna_selftest/check.log || \
	     ! grep -Eq "^Ant.b_Metal3 +4 markers" build/antenna_selftest/check.log; then \
	  cat build/antenna_selftest/check.log; echo "antenna-selftest: FAIL (the planted antennas were not reported as expected)"; exit 1; \
	else \
	  grep "^Ant.b_Metal3\|^antenna_strict: FAIL" build/antenna_selftest/check.log; echo "antenna-selftest: PASS (the check failed on the broken layout)"; \
	fi

clean:
	rm -rf build/mbf_partition build/mbf_top build/views build/check_floorplan_selftest build/antenna_selftest build/ci-flow.log
