THREADS ?= 8
BUILD_DIR ?= build/eqp
DESIGN_JSON ?= design.json
export THREADS BUILD_DIR DESIGN_JSON

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c

STAMPS := $(BUILD_DIR)/stamps
LOGS := $(BUILD_DIR)/logs
MODES := func shift mbist
SDC := $(wildcard constraints/*.sdc)
OPENROAD := openroad -exit -no_init
design = $(shell python3 -c 'import json; value = json.load(open("$(DESIGN_JSON)"))$(1); print(*value if isinstance(value, list) else [value])')

# A stage runs again only when the content of its inputs or its command has
# changed, or an output is missing. The hash of both is kept in a stamp, and
# the tool's output goes to the stage's log.
# $(call stage,NAME,INPUTS,OUTPUTS,COMMAND)
define stage
@mkdir -p $(STAMPS) $(LOGS)
@hash=$$(cat $(2) | sha256sum | cut -c1-64)$$(echo '$(4)' | sha256sum | cut -c1-64); \
if [ "$$hash" = "$$(cat $(STAMPS)/$(1) 2>/dev/null)" ] && ls $(3) > /dev/null 2>&1; then \
    echo "$(1): inputs unchanged"; \
else \
    echo "$(1): running, log in $(LOGS)/$(1).log"; \
    rm -f $(STAMPS)/$(1); \
    if $(4) > $(LOGS)/$(1).log 2>&1; then \
        echo $$hash > $(STAMPS)/$(1); \
    else \
        tail -n 40 $(LOGS)/$(1).log; \
        echo "$(1) failed"; \
        exit 1; \
    fi; \
fi
endef

.PHONY: synth units constraints floorplan pdn place groute cts route_global route final gds eco views views_readback integration_tables check check_floorplan signoff early test lint formal model clean

# synthesis
# ABC hangs where TMPDIR is long and TERM is unset, as in CI.
synth:
	$(call stage,synth,$(DESIGN_JSON) $(call design,["files"]) flow/synth.tcl,$(BUILD_DIR)/synth/eqp.v,TMPDIR=/tmp SYNTH_DIR=$(BUILD_DIR)/synth yosys -c flow/synth.tcl)
	@grep -E "cells$$|Chip area" $(BUILD_DIR)/synth/stat.txt

units:
	$(call stage,units,$(DESIGN_JSON) $(call design,["files"]) flow/synth.tcl,$(BUILD_DIR)/units/units.txt,TMPDIR=/tmp SYNTH_UNITS=1 SYNTH_DIR=$(BUILD_DIR)/units yosys -c flow/synth.tcl)
	@cat $(BUILD_DIR)/units/units.txt

constraints: synth
	@for mode in $(MODES); do \
	    echo "constraints: $$mode"; \
	    MODE=$$mode CHECK_INPUT=$(BUILD_DIR)/synth/eqp.v $(OPENROAD) flow/check.tcl > $(LOGS)/constraints_$$mode.log 2>&1 \
	        || { grep -E "CHECK|Error" $(LOGS)/constraints_$$mode.log; exit 1; }; \
	    grep -E "^CHECK|^wns|^tns" $(LOGS)/constraints_$$mode.log; \
	done

# placement and global routing
# The placement and routing scripts source flow/common.tcl, which sources the wire parasitics.
FLOW_COMMON := flow/common.tcl flow/wire_rc.tcl

floorplan: synth
	$(call stage,floorplan,$(BUILD_DIR)/synth/eqp.v $(FLOW_COMMON) flow/floorplan.tcl,$(BUILD_DIR)/floorplan.odb,$(OPENROAD) flow/floorplan.tcl)

pdn: floorplan
	$(call stage,pdn,$(BUILD_DIR)/floorplan.odb $(FLOW_COMMON) flow/pdn.tcl,$(BUILD_DIR)/pdn.odb,$(OPENROAD) flow/pdn.tcl)

place: pdn
	$(call stage,place,$(BUILD_DIR)/pdn.odb $(BACK_END) flow/place.tcl,$(BUILD_DIR)/place.odb,$(OPENROAD) flow/place.tcl)

groute: place
	$(call stage,groute,$(BUILD_DIR)/place.odb $(BACK_END) flow/routing.tcl flow/groute.tcl,$(BUILD_DIR)/groute.odb,$(OPENROAD) flow/groute.tcl)

check: place
	@for mode in $(MODES); do \
	    echo "check: $$mode"; \
	    MODE=$$mode CHECK_INPUT=$(BUILD_DIR)/place.odb $(OPENROAD) flow/check.tcl > $(LOGS)/check_$$mode.log 2>&1 \
	        || { grep -E "CHECK|Error|ERROR" $(LOGS)/check_$$mode.log; exit 1; }; \
	    grep -E "^CHECK|^wns|^tns" $(LOGS)/check_$$mode.log; \
	done

check_floorplan: place
	$(OPENROAD) scripts/check_floorplan.tcl

# clock tree, routing and views
BACK_END := $(FLOW_COMMON) flow/report.tcl $(SDC)

cts: place
	$(call stage,cts,$(BUILD_DIR)/place.odb $(BACK_END) flow/cts.tcl flow/macro_clocks.tcl,$(BUILD_DIR)/cts.odb,$(OPENROAD) flow/cts.tcl)
	@cat $(BUILD_DIR)/reports/cts.txt

# Global routing with its repair, and detailed routing, are separate stages,
# so that a change to one restarts from the other's database.
route_global: cts
	$(call stage,route_global,$(BUILD_DIR)/cts.odb $(BACK_END) flow/routing.tcl flow/route_global.tcl,$(BUILD_DIR)/route_global.odb,$(OPENROAD) flow/route_global.tcl)
	@cat $(BUILD_DIR)/reports/route_global.txt

route: route_global
	$(call stage,route,$(BUILD_DIR)/route_global.odb $(BACK_END) flow/routing.tcl flow/route.tcl,$(BUILD_DIR)/route.odb,$(OPENROAD) flow/route.tcl)
	@cat $(BUILD_DIR)/reports/route.txt

final: route
	$(call stage,final,$(BUILD_DIR)/route.odb $(BACK_END) flow/final.tcl,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final.def,$(OPENROAD) flow/final.tcl)
	@cat $(BUILD_DIR)/reports/final.txt

gds: final
	$(call stage,gds,$(BUILD_DIR)/final.def flow/gds.py,$(BUILD_DIR)/final.gds,klayout -zz -r flow/gds.py)

# The ECO is a loop of repair, route and extraction rounds on the final
# database, and streams its own GDS.
eco: final
	$(call stage,eco,$(BUILD_DIR)/final.odb $(BUILD_DIR)/final_slow.spef $(BUILD_DIR)/final_fast.spef $(BACK_END) flow/routing.tcl flow/eco.tcl flow/far_end.tcl flow/macro_clocks.tcl flow/eco_clocks.tcl flow/eco.sh,$(BUILD_DIR)/eco.odb $(BUILD_DIR)/eco.def,bash flow/eco.sh)
	$(call stage,eco_gds,$(BUILD_DIR)/eco.def flow/gds.py,$(BUILD_DIR)/eco.gds,GDS_STAGE=eco klayout -zz -r flow/gds.py)
	@cat $(BUILD_DIR)/reports/eco.txt

# hand-off views, one session each
# The constraints name the register nearest each clock's mean arrival, so
# they are written on the ECO's extracted wires.
VIEW_INPUTS := $(BUILD_DIR)/eco.odb flow/views.tcl $(SDC)
VIEWS := $(BUILD_DIR)/views
views: eco
	$(call stage,views_abstract,$(VIEW_INPUTS),$(VIEWS)/eqp.lef $(VIEWS)/eqp.v $(VIEWS)/eqp_supplies.v,VIEW=abstract $(OPENROAD) flow/views.tcl)
	$(call stage,views_slow,$(VIEW_INPUTS),$(VIEWS)/eqp_slow.lib $(VIEWS)/eqp_slow.spef,VIEW=slow $(OPENROAD) flow/views.tcl)
	$(call stage,views_typ,$(VIEW_INPUTS),$(VIEWS)/eqp_typ.lib $(VIEWS)/eqp_typ.spef,VIEW=typ $(OPENROAD) flow/views.tcl)
	$(call stage,views_fast,$(VIEW_INPUTS),$(VIEWS)/eqp_fast.lib $(VIEWS)/eqp_fast.spef,VIEW=fast $(OPENROAD) flow/views.tcl)
	$(call stage,views_func,$(VIEW_INPUTS) $(BUILD_DIR)/eco_slow.spef $(BUILD_DIR)/eco_fast.spef,$(VIEWS)/eqp_func.sdc,VIEW=func $(OPENROAD) flow/views.tcl)
	$(call stage,views_shift,$(VIEW_INPUTS) $(BUILD_DIR)/eco_slow.spef $(BUILD_DIR)/eco_fast.spef,$(VIEWS)/eqp_shift.sdc,VIEW=shift $(OPENROAD) flow/views.tcl)
	$(call stage,views_mbist,$(VIEW_INPUTS) $(BUILD_DIR)/eco_slow.spef $(BUILD_DIR)/eco_fast.spef,$(VIEWS)/eqp_mbist.sdc,VIEW=mbist $(OPENROAD) flow/views.tcl)
	$(call stage,views_test,$(BUILD_DIR)/eco.odb $(VIEWS)/eqp.v $(SDC) rtl/jtag_tap.sv scripts/test_view.py scripts/scan_shift.tcl,$(VIEWS)/eqp_test.json,python3 scripts/test_view.py)
	cp $(BUILD_DIR)/eco.gds $(VIEWS)/eqp.gds

# Each view is read once by the tool that consumes it: the abstract and the
# models by OpenROAD, the netlists, parasitics and constraints by OpenSTA,
# and the GDS by KLayout against the abstract.
views_readback: views
	python3 scripts/read_views.py

# The tables of the integration notes are written from the views, their
# read-back and the IR check, which must have run on the same database.
# RUN_NAME names where the figures come from, for example run R16b.
RUN_NAME ?= the ECO database of $(BUILD_DIR)
integration_tables:
	python3 scripts/integration_tables.py "$(RUN_NAME)"

# sign-off
early: place
	signoff run signoff/eqp.toml --early $(BUILD_DIR)/place.odb

# The ECO's database and GDS are the ones signed off. Sign-off and the
# project's checks run side by side, each with its own log, and the target
# fails if any of them fails.
SIGNOFF_FLAGS ?=
signoff: eco
	@mkdir -p $(LOGS)
	@signoff run signoff/eqp.toml -j $(THREADS) $(SIGNOFF_FLAGS) > $(LOGS)/signoff.log 2>&1 & signoff_job=$$!; \
	$(MAKE) --no-print-directory -k checks > $(LOGS)/checks.log 2>&1 & checks_job=$$!; \
	status=0; \
	wait $$signoff_job || status=1; \
	wait $$checks_job || status=1; \
	cat $(LOGS)/signoff.log; \
	grep -E "^(PASS|FAIL)|^[a-z_]+: " $(LOGS)/checks.log || true; \
	exit $$status

# tests and proofs
# Kit cells and macros are black boxes to the linter, with warnings off
# inside them.
KIT_LIBS := $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(FLOW_HOME)/platforms/ihp-sg13g2/lib/RM_IHPSG13_1P_64x64_c2_bm_bist_typ_1p20V_25C.lib \
    $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib
lint:
	@mkdir -p $(BUILD_DIR)/lint
	@yosys -q -p "read_liberty -lib $(KIT_LIBS); write_verilog -blackboxes $(BUILD_DIR)/lint/cells.v"
	@printf '`verilator_config\nlint_off -file "*/cells.v"\n' > $(BUILD_DIR)/lint/cells.vlt
	verilator --lint-only -Wall --top-module $(call design,["top"]) \
	    flow/lint.vlt $(BUILD_DIR)/lint/cells.vlt $(BUILD_DIR)/lint/cells.v $(call design,["files"])

# The committed vectors must be what the model writes today.
test: lint model
	git diff --exit-code --stat -- tests/cases
	test -z "$$(git status --porcelain -- tests/cases)"

model:
	python3 -m model.gen_engine_cases
	python3 -m model.gen_cases

formal:
	sby -f --prefix $(BUILD_DIR)/formal/xbar_latency formal/xbar_latency.sby
	sby -f --prefix $(BUILD_DIR)/formal/combiner_response formal/combiner_response.sby
	yosys -q -l $(BUILD_DIR)/formal/scheduler_equiv.log formal/scheduler_equiv.ys

clean:
	rm -rf $(BUILD_DIR)

# project checks
# The targets that sign-off does not measure, each printing its figures and a
# PASS or FAIL line. The bank read latency is the formal proof above, and
# utilization at the floorplan is measured by check_floorplan.
CHECKS_DIR ?= $(BUILD_DIR)/checks
FAULTS := tests/cases/faults
export CHECKS_DIR

.PHONY: checks xcheck scan_shift clock_skew flat_timing activity power_ratio ir_drop check_faults

checks: xcheck formal scan_shift clock_skew flat_timing power_ratio ir_drop

xcheck:
	python3 scripts/xcheck.py

scan_shift: eco
	python3 scripts/scan_shift.py

clock_skew: eco
	timeout 1800 $(OPENROAD) scripts/clock_skew.tcl

# The block has one level, so each mode is timed flat on the routed layout.
flat_timing: eco
	@status=0; \
	for mode in $(MODES); do \
	    MODE=$$mode timeout 1800 $(OPENROAD) scripts/flat_timing.tcl | grep -E "^(flat_timing|PASS|FAIL)" || status=1; \
	done; \
	exit $$status

# The activities are simulated once for both power checks, since two
# simulations in one folder, as under make -j, broke each other's build.
activity: eco
	python3 scripts/activity.py workload power_virus mbist

power_ratio: activity
	timeout 1800 $(OPENROAD) scripts/power_ratio.tcl

ir_drop: activity
	timeout 3600 $(OPENROAD) scripts/ir_drop.tcl

# Each check must fail on its own bad input, for the reason given.
# $(call fault,NAME,REASON,COMMAND)
define fault
@mkdir -p $(CHECKS_DIR)/faults
@if CHECKS_DIR=$(CHECKS_DIR)/faults $(3) > $(CHECKS_DIR)/faults/$(1).log 2>&1; then \
    echo "$(1) passed a bad input"; \
    exit 1; \
fi; \
grep "^FAIL" $(CHECKS_DIR)/faults/$(1).log | grep -F "$(2)" \
    || { tail -n 20 $(CHECKS_DIR)/faults/$(1).log; echo "$(1) failed, but not for: $(2)"; exit 1; }
endef

check_faults:
	$(call fault,xcheck,reg_irq unknown,python3 scripts/xcheck.py $(FAULTS)/xcheck_unreset_irq.sv)
	$(call fault,scan_shift,chain 5 never shifts,python3 scripts/scan_shift.py $(FAULTS)/scan_enable_open.v)
	$(call fault,clock_skew,0 of 1 macros,DESIGN_DB=$(FAULTS)/clock_tree_small.def CHECK_SDC=$(FAULTS)/clock_tree_small.sdc $(OPENROAD) scripts/clock_skew.tcl)
	$(call fault,flat_timing,negative slack,DESIGN_DB=$(FAULTS)/flat_timing_pair.def CHECK_SDC=$(FAULTS)/flat_timing_short_period.sdc $(OPENROAD) scripts/flat_timing.tcl)
	$(call fault,power_ratio,power_ratio: 1.00,ACTIVITY_DIR=$(FAULTS)/power_weak_virus CHECK_SDC=$(FAULTS)/clock_tree_small.sdc $(OPENROAD) scripts/power_ratio.tcl)
	$(call fault,ir_drop,lies on no TopMetal1 shape,ACTIVITY_DIR=$(FAULTS)/ir_tap_off_rail IR_SOURCES=$(FAULTS)/ir_tap_off_rail/sources.toml CHECK_SDC=$(FAULTS)/clock_tree_small.sdc $(OPENROAD) scripts/ir_drop.tcl)
