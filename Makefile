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
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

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

.PHONY: platform check-macros synth floorplan macros pdn scan place check-floorplan clean-flow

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

# synthesis by ORFS, or a given synthesized database (SYNTH_DB, with its
# netlist beside it) in its place, for the flow on the ECO's netlist
synth: platform
ifneq ($(SYNTH_DB),)
	@mkdir -p $(OUT)
	@key=$$(cat build/platform/asap7.key $(SYNTH_DB) flow/config.mk constraints/func.sdc | sha256sum | cut -d' ' -f1); \
	if [ -f $(OUT)/synth.odb ] && [ "$$(cat $(OUT)/synth.key 2>/dev/null)" = "$$key" ]; then \
	  echo "synth: inputs unchanged"; \
	else \
	  rm -f $(OUT)/synth.key $(OUT)/synth.odb; \
	  echo "synth: $(SYNTH_DB) stands in"; \
	  $(ORFS) vars > $(OUT)/synth.log 2>&1 || { tail -n 30 $(OUT)/synth.log; exit 1; }; \
	  cp $(SYNTH_DB) $(OUT)/synth.odb && cp $(basename $(SYNTH_DB)).v $(OUT)/synth.v && echo $$key > $(OUT)/synth.key; \
	fi
else
	@mkdir -p $(OUT)
	@key=$$( { cat build/platform/asap7.key $(SYNTH_SOURCES) flow/config.mk constraints/func.sdc; echo "$(SYNTH_SOURCES)"; } | sha256sum | cut -d' ' -f1 ); \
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
endif

# own stages
floorplan: synth
	$(call stage_recipe,floorplan,synth,flow/floorplan.tcl $(SHARED_TCL))

macros: floorplan
	$(call stage_recipe,macros,floorplan,flow/macros.tcl $(SHARED_TCL))

pdn: macros
	$(call stage_recipe,pdn,macros,flow/pdn.tcl flow/grid.tcl $(SHARED_TCL))

scan: pdn
	$(call stage_recipe,scan,pdn,flow/scan.tcl $(SHARED_TCL))

place: scan
	$(call stage_recipe,place,scan,flow/place.tcl flow/media_area.tcl $(SHARED_TCL))

check-floorplan: place
	TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) openroad -no_init -no_splash -exit -python \
	  scripts/check_floorplan.py $(OUT) flow/config.mk

clean-flow:
	rm -rf $(OUT)

# layout picture of a stage, the routed layout by default
PICTURE_STAGE ?= final
PICTURE ?= doc/images/layout.png
ECO_PICTURE ?= doc/images/escape_eco.png
.PHONY: picture
picture: $(PICTURE_STAGE)
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(CURDIR)/$(OUT)/$(PICTURE_STAGE).odb PICTURE_PNG=$(CURDIR)/$(PICTURE) \
	  openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(OUT)/picture.log 2>&1
	@test -s $(PICTURE) || { cat $(OUT)/picture.log; exit 1; }

# layout picture of release 1.1's final layout, and a window on the escape cells
# and their nets (eco/picture.tcl)
.PHONY: eco-picture
eco-picture: escape
	@mkdir -p $(dir $(PICTURE))
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(CURDIR)/$(ECO_DIR)/final.odb PICTURE_PNG=$(CURDIR)/$(PICTURE) \
	  openroad -gui -no_init -no_splash -exit flow/picture.tcl > $(ECO_DIR)/picture.log 2>&1
	@test -s $(PICTURE) || { cat $(ECO_DIR)/picture.log; exit 1; }
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(CURDIR)/$(ECO_DIR)/final.odb PICTURE_PNG=$(CURDIR)/$(ECO_PICTURE) \
	  openroad -gui -no_init -no_splash -exit eco/picture.tcl > $(ECO_DIR)/picture_eco.log 2>&1
	@test -s $(ECO_PICTURE) || { cat $(ECO_DIR)/picture_eco.log; exit 1; }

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

# continuous integration: model tests, sign-off of the function on the 1.1
# RTL and testbench, and the flow on the 1.1 RTL through placement with its
# early sign-off and floorplan check
CI_OUT = build/ci
SIGNOFF_FUNCTION = lock,design,bench,coverage,mutants,faults
.PHONY: ci
ci:
	@mkdir -p $(CI_OUT)
	@rm -f $(CI_OUT)/steps
	@step() { name=$$1; shift; echo "ci: $$name"; if "$$@" > $(CI_OUT)/$$name.log 2>&1; then echo "pass $$name" >> $(CI_OUT)/steps; tail -n 3 $(CI_OUT)/$$name.log; \
	  else echo "fail $$name" >> $(CI_OUT)/steps; tail -n 40 $(CI_OUT)/$$name.log; fi; }; \
	step model python3 -m pytest -q model; \
	step source $(MAKE) --no-print-directory eco-source; \
	step function signoff run signoff/aitne_xts.toml --only $(SIGNOFF_FUNCTION) --out $(CI_OUT)/function -j 4 & \
	step flow $(MAKE) --no-print-directory eco-flow NUM_CORES=8; \
	wait; \
	step early signoff run signoff/aitne_xts.toml --early $(ECO_DIR)/flow/place.odb --out $(CI_OUT)/early; \
	step floorplan $(MAKE) --no-print-directory check-floorplan OUT=$(ECO_DIR)/flow SYNTH_DB=$(ECO_DIR)/synth_escape.odb; \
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

check-reset:
	FLOW_HOME=$(FLOW_HOME) python3 scripts/reset_xcheck $(RESET_NETLIST)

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

# release 1.1 views from the escape ECO's layout; release 1.0's from the base
.PHONY: views views-1.0
views: escape
	$(call views_recipe,$(ECO_DIR),$(VIEWS))

views-1.0: gds
	$(call views_recipe,$(OUT),build/views_1.0)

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

# Release 1.1: the application-tag escape, an ECO on release 1.0's final
# layout. rtl/, tb/ and the flow stay those of release 1.0, which the stages
# above rebuild; the RTL and testbench change is eco/escape.patch, applied to
# a copy in build/eco/src.
ECO_DIR = build/eco
ECO_SRC = $(ECO_DIR)/src
ECO_RTL = $(addprefix $(CURDIR)/$(ECO_SRC)/,$(RTL))
ECO_OPENROAD = $(subst STAGE_DIR=$(OUT),STAGE_DIR=$(ECO_DIR),$(OPENROAD))
ECO_ORFS_RESULTS = $(ORFS_WORK)/results/asap7/aitne_xts/escape
ECO_ORFS_LOGS = $(ORFS_WORK)/logs/asap7/aitne_xts/escape

.PHONY: eco-source eco-synth eco-netlist eco-flow base-check escape-route escape
# The copy is replaced only when its content changes, since a sign-off run
# may be reading it.
eco-source:
	@rm -rf $(ECO_SRC).new && mkdir -p $(ECO_SRC).new && cp -r rtl tb $(ECO_SRC).new/
	@patch -s -p1 -d $(ECO_SRC).new < eco/escape.patch
	@if diff -r -q $(ECO_SRC).new $(ECO_SRC) > /dev/null 2>&1; then \
	  rm -rf $(ECO_SRC).new; echo "eco-source: unchanged"; \
	else \
	  rm -rf $(ECO_SRC) && mv $(ECO_SRC).new $(ECO_SRC); echo "eco-source: eco/escape.patch applied in $(ECO_SRC)"; \
	fi

# The 1.1 RTL synthesized on its own. ABC maps it differently from release
# 1.0 away from the change too, and the flow on it stops at placement (one
# media synchronizer flop 8 um outside the media area).
ECO_RESYNTH_STAGE ?= synth
eco-synth: eco-source
	@$(MAKE) --no-print-directory $(ECO_RESYNTH_STAGE) OUT=$(ECO_DIR)/resynth VERILOG_FILES="$(ECO_RTL)"

# Sign-off's files.synth: release 1.0's synthesized netlist with the escape
# cells that the ECO stage adds to the layout, found there by the same
# queries. Against the 1.1 RTL synthesized on its own, equiv leaves the CRC
# registers undecided, because ABC maps their XOR trees differently.
eco-netlist: synth
	@mkdir -p $(ECO_DIR)
	@key=$$(cat $(OUT)/synth.key eco/escape.tcl $(SHARED_TCL) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_DIR)/synth_escape.v ] && [ "$$(cat $(ECO_DIR)/synth_escape.key 2>/dev/null)" = "$$key" ]; then \
	  echo "eco-netlist: inputs unchanged"; \
	else \
	  rm -f $(ECO_DIR)/synth_escape.key $(ECO_DIR)/synth_escape.v; \
	  echo "eco-netlist: running, log in $(ECO_DIR)/synth_escape.log"; \
	  ECO_START=synth ECO_DIR=$(ECO_DIR) ECO_NETLIST=$(ECO_DIR)/synth_escape.v $(OPENROAD) eco/escape.tcl \
	    > $(ECO_DIR)/synth_escape.log 2>&1 || { tail -n 30 $(ECO_DIR)/synth_escape.log; exit 1; }; \
	  grep '^eco:' $(ECO_DIR)/synth_escape.log; \
	  test -f $(ECO_DIR)/synth_escape.v && test -f $(ECO_DIR)/synth_escape.odb && echo $$key > $(ECO_DIR)/synth_escape.key; \
	fi

# the whole flow on the 1.1 netlist, to any stage (CI runs it to placement)
ECO_FLOW_STAGE ?= place
eco-flow: eco-netlist
	@$(MAKE) --no-print-directory $(ECO_FLOW_STAGE) OUT=$(ECO_DIR)/flow SYNTH_DB=$(ECO_DIR)/synth_escape.odb

# The rebuilt base must equal release 1.0 by content: netlist and SPEF by
# checksum, the GDS with its time stamps cleared. The ECO stops otherwise.
base-check: gds
	@key=$$(cat $(OUT)/final.key | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(OUT)/final.spef ] || [ "$$(cat $(OUT)/final.spef.key 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(OUT)/final.spef.key; \
	  RCX_STAGE=final $(OPENROAD) flow/rcx.tcl > $(OUT)/final.rcx.log 2>&1 || { tail -n 30 $(OUT)/final.rcx.log; exit 1; }; \
	  echo $$key > $(OUT)/final.spef.key; \
	fi
	python3 scripts/compare_base eco/release_1.0.sums $(OUT)/final.v $(OUT)/final.spef $(OUT)/final.gds

# The ECO stage, in two steps that each keep a key: the escape cells placed
# and routed on the base's final database, then extraction, timing repair by
# flavor swaps, the final database and its GDS. Base cells are never moved.
escape-route: base-check
	@mkdir -p $(ECO_DIR)
	@key=$$(cat $(OUT)/final.key eco/escape.tcl eco/escape_reroute.txt eco/escape_blockages.txt eco/def_patches.py $(SHARED_TCL) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_DIR)/escape_route.odb ] && [ "$$(cat $(ECO_DIR)/escape_route.key 2>/dev/null)" = "$$key" ]; then \
	  echo "escape-route: inputs unchanged"; \
	else \
	  rm -f $(ECO_DIR)/escape_route.key $(ECO_DIR)/escape_route.odb; \
	  echo "escape-route: running, log in $(ECO_DIR)/escape.log"; \
	  ECO_START=final ECO_DIR=$(ECO_DIR) $(subst -threads $(NUM_CORES),-threads $(ROUTE_CORES),$(OPENROAD)) \
	    eco/escape.tcl > $(ECO_DIR)/escape.log 2>&1 || { tail -n 30 $(ECO_DIR)/escape.log; exit 1; }; \
	  grep '^eco:' $(ECO_DIR)/escape.log; \
	  test -f $(ECO_DIR)/escape_route.odb && echo $$key > $(ECO_DIR)/escape_route.key; \
	fi

escape: escape-route
	@key=$$(cat $(ECO_DIR)/escape_route.key eco/escape_timing.tcl flow/rcx.tcl $(SHARED_TCL) | sha256sum | cut -d' ' -f1); \
	if [ -f $(ECO_DIR)/final.gds ] && [ "$$(cat $(ECO_DIR)/escape.key 2>/dev/null)" = "$$key" ]; then \
	  echo "escape: inputs unchanged"; \
	else \
	  rm -f $(ECO_DIR)/escape.key $(ECO_DIR)/final.odb $(ECO_DIR)/final.gds; \
	  echo "escape: running, logs in $(ECO_DIR)/escape_route.rcx.log, escape_timing.log and gds.log"; \
	  RCX_STAGE=escape_route $(ECO_OPENROAD) flow/rcx.tcl > $(ECO_DIR)/escape_route.rcx.log 2>&1 || \
	    { tail -n 30 $(ECO_DIR)/escape_route.rcx.log; exit 1; }; \
	  ECO_DIR=$(ECO_DIR) $(ECO_OPENROAD) eco/escape_timing.tcl > $(ECO_DIR)/escape_timing.log 2>&1 || \
	    { tail -n 30 $(ECO_DIR)/escape_timing.log; exit 1; }; \
	  grep '^eco:\|^escape-' $(ECO_DIR)/escape_timing.log; \
	  mkdir -p $(ECO_ORFS_RESULTS) $(ECO_ORFS_LOGS) && cp $(ECO_DIR)/final.def $(ECO_ORFS_RESULTS)/6_final.def; \
	  $(ORFS) FLOW_VARIANT=escape do-gds > $(ECO_DIR)/gds.log 2>&1 || { tail -n 30 $(ECO_DIR)/gds.log; exit 1; }; \
	  cp $(ECO_ORFS_RESULTS)/6_final.gds $(ECO_DIR)/final.gds && echo $$key > $(ECO_DIR)/escape.key; \
	fi

# own checks of the final layout (release 1.1's by default): floorplan and
# layers, scan shift through every chain, known control outputs after
# reset, clock insertion and skew
FINAL_DIR ?= $(ECO_DIR)
.PHONY: check-final check-clock-tree signoff
check-final: views
	@ln -sf $(abspath $(OUT))/floorplan.odb $(FINAL_DIR)/floorplan.odb 2>/dev/null || true
	TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) openroad -no_init -no_splash -exit -python \
	  scripts/check_floorplan.py $(FINAL_DIR) flow/config.mk final
	$(MAKE) --no-print-directory check-scan SCAN_DB=$(FINAL_DIR)/final.odb
	$(MAKE) --no-print-directory check-reset RESET_NETLIST=$(FINAL_DIR)/final.v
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

# every result from a clean checkout: release 1.0's flow to GDS, the escape
# ECO on it, the hand-off views, the whole sign-off and the own checks
# SIGNOFF_ARGS=--record writes the run's figures to runs/signoff.csv
SIGNOFF_CORES ?= 4
SIGNOFF_ARGS ?=
signoff: views eco-netlist eco-source
	signoff run signoff/aitne_xts.toml -j $(SIGNOFF_CORES) $(SIGNOFF_ARGS); status=$$?; \
	$(MAKE) --no-print-directory check-final || status=1; \
	exit $$status

