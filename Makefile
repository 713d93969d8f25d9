NUM_CORES ?= 8
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
OUT ?= build/flow
PLATFORM_COPY = build/platform/asap7
ORFS_WORK = $(CURDIR)/$(OUT)/orfs
ORFS_RESULTS = $(ORFS_WORK)/results/asap7/aitne_xts/base
ORFS_LOGS = $(ORFS_WORK)/logs/asap7/aitne_xts/base
ORFS_VARS = $(ORFS_WORK)/objects/asap7/aitne_xts/base/vars.tcl

# The platform sets DONT_USE_CELLS itself, so only make's command line can
# add DFFHQx4, which has no scan twin.
# AO221, AO222, AO32, AO33, OA222 and OA33 cannot be reached cleanly on M2:
# their input pins stand on adjacent M1 columns, and in run 16 they carried
# most of the first routing iteration's M2 end-of-line markers. Run 17 left
# them out of synthesis and repair. The synthesis key includes this list.
PIN_ACCESS_DONT_USE = AO221x*_ASAP7* AO222x*_ASAP7* AO32x*_ASAP7* AO33x*_ASAP7* OA222x*_ASAP7* OA33x*_ASAP7*
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* $(PIN_ACCESS_DONT_USE)

# Yosys's abc hangs with a long TMPDIR when TERM is unset.
ORFS = TMPDIR=/tmp $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(ORFS_WORK) \
  NUM_CORES=$(NUM_CORES) DONT_USE_CELLS="$(DONT_USE)"

OPENROAD = TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) STAGE_DIR=$(OUT) SDC=constraints/func.sdc \
  openroad -no_init -no_splash -exit -threads $(NUM_CORES)

# Detailed routing is most of the run and runs alone. At 14 threads it peaked
# at 45 GB of the machine's 47, so it is pinned at 10.
ROUTE_CORES ?= 10

RTL = $(sort $(wildcard rtl/*.v))
SYNTH_SOURCES = $(if $(VERILOG_FILES),$(VERILOG_FILES),$(RTL))
SHARED_TCL = flow/load.tcl constraints/func.sdc flow/config.mk

# Each stage keeps a key, the hash of its inputs and of the previous stage's
# key, and reruns only when that hash changes.
key_of = cat $(1) $(if $(2),$(OUT)/$(2).key) 2>/dev/null | sha256sum | cut -d' ' -f1

define stage_recipe
	@mkdir -p $(OUT)
	@key=$$($(call key_of,$(3),$(2))); \
	if [ -f $(OUT)/$(1).odb ] && [ "$$(cat $(OUT)/$(1).key 2>/dev/null)" = "$$key" ]; then \
	  echo "$(1): inputs unchanged"; \
	else \
	  rm -f $(OUT)/$(1).key $(OUT)/$(1).odb; \
	  echo "$(1): running, log in $(OUT)/$(1).log"; \
	  $(if $(4),$(subst -threads $(NUM_CORES),-threads $(4),$(OPENROAD)),$(OPENROAD)) flow/$(1).tcl > $(OUT)/$(1).log 2>&1 || \
	    { tail -n 30 $(OUT)/$(1).log; exit 1; }; \
	  test -f $(OUT)/$(1).odb && echo $$key > $(OUT)/$(1).key; \
	fi
endef

.PHONY: platform check-macros synth floorplan macros pdn spares scan place check-floorplan clean-flow

# memory release
platform:
	@key=$$( { cat flow/platform.sh; find $(FLOW_HOME)/platforms/asap7 -type f -printf '%p %s\n' | sort; } | sha256sum | cut -d' ' -f1 ); \
	if [ -d $(PLATFORM_COPY) ] && [ "$$(cat build/platform/asap7.key 2>/dev/null)" = "$$key" ]; then \
	  echo "platform: inputs unchanged"; \
	else \
	  rm -f build/platform/asap7.key; \
	  FLOW_HOME=$(FLOW_HOME) sh flow/platform.sh $(PLATFORM_COPY) && echo $$key > build/platform/asap7.key; \
	fi

check-macros: platform
	@mkdir -p build/check
	@TMPDIR=/tmp FLOW_HOME=$(FLOW_HOME) PLATFORM_DIR=$(PLATFORM_COPY) yosys -c flow/check_macros.tcl > build/check/macros.log 2>&1; \
	status=$$?; grep -E "error|ERROR|check-macros:" build/check/macros.log; exit $$status

# synthesis by ORFS
synth: platform
	@mkdir -p $(OUT)
	@key=$$( { cat build/platform/asap7.key $(SYNTH_SOURCES) flow/config.mk constraints/func.sdc; echo "$(SYNTH_SOURCES)"; echo "$(DONT_USE)"; } | sha256sum | cut -d' ' -f1 ); \
	if [ -f $(OUT)/synth.odb ] && [ "$$(cat $(OUT)/synth.key 2>/dev/null)" = "$$key" ]; then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $(OUT)/synth.key $(OUT)/synth.odb; \
	  echo "synth: running, log in $(OUT)/synth.log"; \
	  $(ORFS) clean_synth > $(OUT)/synth.log 2>&1; \
	  $(ORFS) synth >> $(OUT)/synth.log 2>&1 || { tail -n 30 $(OUT)/synth.log; exit 1; }; \
	  $(ORFS) vars >> $(OUT)/synth.log 2>&1; \
	  cp $(ORFS_RESULTS)/1_synth.odb $(OUT)/synth.odb; \
	  cp $(ORFS_RESULTS)/1_2_yosys.v $(OUT)/synth.v; \
	  cp $(ORFS_WORK)/reports/asap7/aitne_xts/base/synth_stat.txt $(OUT)/synth_stat.txt; \
	  echo $$key > $(OUT)/synth.key; \
	fi

# own stages
floorplan: synth
	$(call stage_recipe,floorplan,synth,flow/floorplan.tcl $(SHARED_TCL))

macros: floorplan
	$(call stage_recipe,macros,floorplan,flow/macros.tcl $(SHARED_TCL))

pdn: macros
	$(call stage_recipe,pdn,macros,flow/pdn.tcl flow/grid.tcl $(SHARED_TCL))

spares: pdn
	$(call stage_recipe,spares,pdn,flow/spares.tcl $(SHARED_TCL))

scan: spares
	$(call stage_recipe,scan,spares,flow/scan.tcl flow/regions.tcl $(SHARED_TCL))

place: scan
	$(call stage_recipe,place,scan,flow/place.tcl flow/regions.tcl $(SHARED_TCL))

check-floorplan: place
	TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) openroad -no_init -no_splash -exit -python \
	  scripts/check_floorplan.py $(OUT) flow/config.mk

clean-flow:
	rm -rf $(OUT)

# layout picture of a stage, the routed layout by default
PICTURE_STAGE ?= final
PICTURE ?= doc/images/layout.png
.PHONY: picture
picture: $(PICTURE_STAGE)
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(CURDIR)/$(OUT)/$(PICTURE_STAGE).odb PICTURE_PNG=$(CURDIR)/$(PICTURE) \
	  openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(OUT)/picture.log 2>&1
	@test -s $(PICTURE) || { cat $(OUT)/picture.log; exit 1; }

# unit placement picture and table of a stage, the placement by default
UNITS_STAGE ?= place
UNITS_PICTURE ?= doc/images/units.png
.PHONY: units-picture
units-picture: $(UNITS_STAGE)
	@mkdir -p $(dir $(UNITS_PICTURE))
	QT_QPA_PLATFORM=offscreen UNITS_ODB=$(CURDIR)/$(OUT)/$(UNITS_STAGE).odb UNITS_PNG=$(CURDIR)/$(UNITS_PICTURE) \
	  openroad -gui -no_init -no_splash -exit flow/units.tcl > $(OUT)/units.log 2>&1
	@test -s $(UNITS_PICTURE) || { cat $(OUT)/units.log; exit 1; }
	@sed -n '/^unit /,$$p' $(OUT)/units.log

# static IR-drop map of the last sign-off run, at the power corner's 0.7 V
IR_MAP ?= doc/images/ir_drop.png
.PHONY: ir-map
ir-map:
	@mkdir -p $(dir $(IR_MAP))
	python3 scripts/ir_map.py build/signoff/aitne_xts/ir 0.7 3 $(IR_MAP)

# continuous integration: model tests, sign-off of the function on the RTL
# and testbench, and the flow through placement with its early sign-off and
# floorplan check
CI_OUT = build/ci
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants,faults
.PHONY: ci
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps
	@step() { name=$$1; shift; echo "ci: $$name"; if "$$@" > $(CI_OUT)/$$name.log 2>&1; then echo "pass $$name" >> $(CI_OUT)/steps; tail -n 3 $(CI_OUT)/$$name.log; \
	  else echo "fail $$name" >> $(CI_OUT)/steps; tail -n 40 $(CI_OUT)/$$name.log; fi; }; \
	step model python3 -m pytest -q model; \
	step function signoff run signoff/aitne_xts.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/function -j 6 & \
	step flow $(MAKE) --no-print-directory place NUM_CORES=8; \
	wait; \
	step early signoff run signoff/aitne_xts.toml --early $(OUT)/place.odb --out $(CI_OUT)/early; \
	step floorplan $(MAKE) --no-print-directory check-floorplan; \
	passed=$$(grep -c '^pass' $(CI_OUT)/steps); failed=$$(grep -c '^fail' $(CI_OUT)/steps); \
	cat $(CI_OUT)/steps; echo "ci: $$passed passed, $$failed failed"; test $$failed -eq 0

# worst paths, slack summary and threshold-voltage share of a stage
REPORT_STAGE ?= place
.PHONY: report
report:
	TMPDIR=/tmp REPORT_STAGE=$(REPORT_STAGE) $(OPENROAD) flow/report.tcl > $(OUT)/$(REPORT_STAGE).report.log 2>&1 || \
	  { tail -n 20 $(OUT)/$(REPORT_STAGE).report.log; exit 1; }
	@grep ^summary $(OUT)/$(REPORT_STAGE).timing.rpt

# own checks: scan shift through every chain, known control outputs after reset
SCAN_DB ?= $(OUT)/place.odb
RESET_NETLIST ?=
.PHONY: check-scan check-reset
check-scan:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/scan_shift $(SCAN_DB)

RESET_RTL ?= rtl
check-reset:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/reset_xcheck --rtl $(RESET_RTL) $(RESET_NETLIST)

# clock trees, then setup and hold repair with propagated clocks
.PHONY: cts
cts: place
	$(call stage_recipe,cts,place,flow/cts.tcl flow/timing.tcl $(SHARED_TCL))

# global routing with incremental repair, then detailed routing
.PHONY: grt route eco final gds
grt: cts
	$(call stage_recipe,grt,cts,flow/grt.tcl flow/timing.tcl $(SHARED_TCL))

route: grt
	$(call stage_recipe,route,grt,flow/route.tcl $(SHARED_TCL),$(ROUTE_CORES))

# ECO stage: extraction of the routed database, then repair where timing fails
eco: route
	@key=$$($(call key_of,flow/rcx.tcl flow/eco.tcl flow/timing.tcl $(SHARED_TCL),route)); \
	if [ -f $(OUT)/eco.odb ] && [ "$$(cat $(OUT)/eco.key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco: inputs unchanged"; \
	else \
	  rm -f $(OUT)/eco.key $(OUT)/eco.odb; \
	  echo "eco: running, logs in $(OUT)/route.rcx.log and $(OUT)/eco.log"; \
	  RCX_STAGE=route $(OPENROAD) flow/rcx.tcl > $(OUT)/route.rcx.log 2>&1 || \
	    { tail -n 30 $(OUT)/route.rcx.log; exit 1; }; \
	  $(OPENROAD) flow/eco.tcl > $(OUT)/eco.log 2>&1 || { tail -n 30 $(OUT)/eco.log; exit 1; }; \
	  grep '^eco:' $(OUT)/eco.log; \
	  test -f $(OUT)/eco.odb && echo $$key > $(OUT)/eco.key; \
	fi

final: eco
	$(call stage_recipe,final,eco,flow/final.tcl $(SHARED_TCL))

# hand-off views: GDS, LEF abstract, Liberty in func mode at SS, TT and FF
# (slow, typical, fast) and in shift mode at SS, the scan-inserted netlist,
# SPEF, the SDC of each mode, and the size and SHA-256 of the large views
# The ASAP7 platform has a single OpenRCX rule set (rcx_patterns.rules), so
# one extraction serves every corner and is written once, as aitne_xts.spef.
VIEWS = build/views
define views_recipe
	@rm -rf $(2) && mkdir -p $(2)
	RCX_STAGE=final $(subst STAGE_DIR=$(OUT),STAGE_DIR=$(1),$(OPENROAD)) flow/rcx.tcl > $(1)/final.rcx.log 2>&1 || { tail -n 30 $(1)/final.rcx.log; exit 1; }
	@for view in func shift slow typical fast shift_slow; do \
	  echo "views: $$view"; \
	  VIEW=$$view VIEWS_DIR=$(2) TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) STAGE_DIR=$(1) \
	    openroad -no_init -no_splash -exit -threads $(NUM_CORES) flow/views.tcl > $(1)/views_$$view.log 2>&1 || \
	    { tail -n 30 $(1)/views_$$view.log; exit 1; }; \
	done
	cp $(1)/final.gds $(2)/aitne_xts.gds
	cp $(1)/final.v $(2)/aitne_xts.v
	cp $(1)/final.spef $(2)/aitne_xts.spef
	@cd $(2) && for file in aitne_xts.gds aitne_xts.v aitne_xts.spef; do \
	  echo "$$file $$(stat -c %s $$file) $$(sha256sum $$file | cut -d' ' -f1)"; \
	done > checksums.txt
	@ls -l $(2)
endef

.PHONY: views
views: gds
	$(call views_recipe,$(OUT),$(VIEWS))

# GDS by the flow's KLayout merge, with the platform's layer map; the cells
# stay instances of the kit's cell GDS
gds: final
	@key=$$(cat $(OUT)/final.key | sha256sum | cut -d' ' -f1); \
	if [ -f $(OUT)/final.gds ] && [ "$$(cat $(OUT)/gds.key 2>/dev/null)" = "$$key" ]; then \
	  echo "gds: inputs unchanged"; \
	else \
	  rm -f $(OUT)/gds.key $(OUT)/final.gds; \
	  echo "gds: running, log in $(OUT)/gds.log"; \
	  mkdir -p $(ORFS_RESULTS) $(ORFS_LOGS) && cp $(OUT)/final.def $(ORFS_RESULTS)/6_final.def; \
	  $(ORFS) do-gds > $(OUT)/gds.log 2>&1 || { tail -n 30 $(OUT)/gds.log; exit 1; }; \
	  cp $(ORFS_RESULTS)/6_final.gds $(OUT)/final.gds && echo $$key > $(OUT)/gds.key; \
	fi

# content checksums of the large views, which a rebuild reproduces: the
# netlist as written, the SPEF with its *DATE line cleared, the GDS with its
# header dates cleared; CONTENT_SUMS=file compares them with a release's
CONTENT_SUMS ?=
.PHONY: content-sums
content-sums:
	python3 scripts/content_sums $(VIEWS)/aitne_xts.v $(VIEWS)/aitne_xts.spef $(VIEWS)/aitne_xts.gds \
	  $(if $(CONTENT_SUMS),--check $(CONTENT_SUMS))

# own checks of the final layout: floorplan and
# layers, scan shift through every chain, known control outputs after
# reset, clock insertion and skew
FINAL_DIR ?= $(OUT)
FINAL_RTL ?= rtl
.PHONY: check-final check-clock-tree signoff
check-final: views
	TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) openroad -no_init -no_splash -exit -python \
	  scripts/check_floorplan.py $(FINAL_DIR) flow/config.mk final
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FINAL_DIR)/final.odb
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(FINAL_DIR)/final.v RESET_RTL=$(FINAL_RTL)
	$(MAKE) --no-print-directory check-clock-tree CLOCK_DIR=$(FINAL_DIR)

# static IR-drop study of a grid variant (scripts/ir_study.tcl), a diagnosis
IR_STAGE ?= place
IR_VARIANT ?= keep
.PHONY: ir-study
ir-study:
	IR_STAGE=$(IR_STAGE) IR_VARIANT="$(IR_VARIANT)" $(OPENROAD) scripts/ir_study.tcl

CLOCK_STAGE ?= final
CLOCK_DIR ?= $(OUT)
CLOCK_SPEF ?= $(CLOCK_DIR)/final.spef
check-clock-tree:
	CHECK_STAGE=$(CLOCK_STAGE) CHECK_SPEF=$(CLOCK_SPEF) $(subst STAGE_DIR=$(OUT),STAGE_DIR=$(CLOCK_DIR),$(OPENROAD)) \
	  scripts/check_clock_tree.tcl

# every result from a clean checkout: the flow from synthesis to GDS, the
# hand-off views, the whole sign-off and the own checks of the final layout
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS ?=
signoff: views
	signoff run signoff/aitne_xts.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

# rebuilds of earlier releases from their release commits
include flow/releases.mk

# The unchecked flag's ECO (flow/unchecked.mk, eco/) was made on release 1.2's
# layout and is outside this build: its stages run at the commit that the
# README names.
