# Release 1.3's plan: the unchecked flag, a metal-only ECO on release 1.2's
# final layout. This file is not included by the Makefile. Its stages from
# unchecked-base on need release 1.2's layout and run at the commit that the
# README names. eco/unchecked.patch applies to the current rtl/, tb/ and
# model/: make -f Makefile -f flow/unchecked.mk unchecked-source writes the
# patched copy in build/unchecked/src.
UNCHECKED_DIR = build/unchecked
UNCHECKED_SRC = $(UNCHECKED_DIR)/src

.PHONY: unchecked-source
# the copy is replaced only when its content changes, since a sign-off run
# may be reading it
unchecked-source:
	@rm -rf $(UNCHECKED_SRC).new && mkdir -p $(UNCHECKED_SRC).new && cp -r rtl tb model $(UNCHECKED_SRC).new/
	@rm -rf $(UNCHECKED_SRC).new/model/__pycache__
	@patch -s -p1 -d $(UNCHECKED_SRC).new < eco/unchecked.patch
	@if diff -r -q $(UNCHECKED_SRC).new $(UNCHECKED_SRC) > /dev/null 2>&1; then \
	  rm -rf $(UNCHECKED_SRC).new; echo "unchecked-source: unchanged"; \
	else \
	  rm -rf $(UNCHECKED_SRC) && mv $(UNCHECKED_SRC).new $(UNCHECKED_SRC); \
	  echo "unchecked-source: eco/unchecked.patch applied in $(UNCHECKED_SRC)"; \
	fi

# base check
# The rebuilt base must equal release 1.2 by content before the ECO runs on
# it: the netlist as written, the SPEF and the GDS with their dates cleared.
.PHONY: unchecked-base unchecked-route unchecked unchecked-netlist
unchecked-base: gds
	@key=$$(cat $(OUT)/final.key | sha256sum | cut -d' ' -f1); \
	if [ ! -f $(OUT)/final.spef ] || [ "$$(cat $(OUT)/final.spef.key 2>/dev/null)" != "$$key" ]; then \
	  rm -f $(OUT)/final.spef.key; \
	  RCX_STAGE=final $(OPENROAD) flow/rcx.tcl > $(OUT)/final.rcx.log 2>&1 || { tail -n 30 $(OUT)/final.rcx.log; exit 1; }; \
	  echo $$key > $(OUT)/final.spef.key; \
	fi
	python3 scripts/content_sums $(OUT)/final.v $(OUT)/final.spef $(OUT)/final.gds --check eco/release_1.2.sums

# spare cells reconnected and the change's nets routed on the base's final
# database, every other net's wiring held
UNCHECKED_OPENROAD = $(subst STAGE_DIR=$(OUT),STAGE_DIR=$(UNCHECKED_DIR),$(OPENROAD))
unchecked-route: unchecked-base
	@mkdir -p $(UNCHECKED_DIR)
	@key=$$(cat $(OUT)/final.key eco/unchecked.tcl eco/unchecked_avoid.txt eco/unchecked_keepouts.txt eco/def_patches.py $(SHARED_TCL) | sha256sum | cut -d' ' -f1); \
	if [ -f $(UNCHECKED_DIR)/final.odb ] && [ "$$(cat $(UNCHECKED_DIR)/route.key 2>/dev/null)" = "$$key" ]; then \
	  echo "unchecked-route: inputs unchanged"; \
	else \
	  rm -f $(UNCHECKED_DIR)/route.key $(UNCHECKED_DIR)/final.odb; \
	  echo "unchecked-route: running, log in $(UNCHECKED_DIR)/route.log"; \
	  ECO_START=final ECO_DIR=$(UNCHECKED_DIR) $(subst -threads $(NUM_CORES),-threads $(ROUTE_CORES),$(OPENROAD)) \
	    eco/unchecked.tcl > $(UNCHECKED_DIR)/route.log 2>&1 || { tail -n 30 $(UNCHECKED_DIR)/route.log; exit 1; }; \
	  grep '^eco:' $(UNCHECKED_DIR)/route.log; \
	  test -f $(UNCHECKED_DIR)/final.odb && echo $$key > $(UNCHECKED_DIR)/route.key; \
	fi

# extraction, timing of the ECO layout and of the base through the change's
# nets, and the GDS by the flow's KLayout merge
UNCHECKED_ORFS_RESULTS = $(ORFS_WORK)/results/asap7/aitne_xts/unchecked
UNCHECKED_ORFS_LOGS = $(ORFS_WORK)/logs/asap7/aitne_xts/unchecked
TIMING = TMPDIR=/tmp ORFS_VARS=$(ORFS_VARS) openroad -no_init -no_splash -exit -threads $(NUM_CORES) eco/unchecked_timing.tcl
unchecked: unchecked-route
	@key=$$(cat $(UNCHECKED_DIR)/route.key eco/unchecked_timing.tcl flow/rcx.tcl $(SHARED_TCL) | sha256sum | cut -d' ' -f1); \
	if [ -f $(UNCHECKED_DIR)/final.gds ] && [ "$$(cat $(UNCHECKED_DIR)/unchecked.key 2>/dev/null)" = "$$key" ]; then \
	  echo "unchecked: inputs unchanged"; \
	else \
	  rm -f $(UNCHECKED_DIR)/unchecked.key $(UNCHECKED_DIR)/final.gds; \
	  echo "unchecked: running, logs in $(UNCHECKED_DIR)"; \
	  RCX_STAGE=final $(UNCHECKED_OPENROAD) flow/rcx.tcl > $(UNCHECKED_DIR)/final.rcx.log 2>&1 || \
	    { tail -n 30 $(UNCHECKED_DIR)/final.rcx.log; exit 1; }; \
	  TIMING_LABEL=release-1.2 TIMING_ODB=$(OUT)/final.odb TIMING_SPEF=$(OUT)/final.spef TIMING_NETS=$(UNCHECKED_DIR)/spares.txt \
	    $(TIMING) > $(UNCHECKED_DIR)/timing_base.log 2>&1 || { tail -n 30 $(UNCHECKED_DIR)/timing_base.log; exit 1; }; \
	  TIMING_LABEL=release-1.3 TIMING_ODB=$(UNCHECKED_DIR)/final.odb TIMING_SPEF=$(UNCHECKED_DIR)/final.spef TIMING_NETS=$(UNCHECKED_DIR)/spares.txt \
	    $(TIMING) > $(UNCHECKED_DIR)/timing.log 2>&1 || { tail -n 30 $(UNCHECKED_DIR)/timing.log; exit 1; }; \
	  grep -h '^release-\|^port:' $(UNCHECKED_DIR)/timing_base.log $(UNCHECKED_DIR)/timing.log; \
	  mkdir -p $(UNCHECKED_ORFS_RESULTS) $(UNCHECKED_ORFS_LOGS) && cp $(UNCHECKED_DIR)/final.def $(UNCHECKED_ORFS_RESULTS)/6_final.def; \
	  $(ORFS) FLOW_VARIANT=unchecked do-gds > $(UNCHECKED_DIR)/gds.log 2>&1 || { tail -n 30 $(UNCHECKED_DIR)/gds.log; exit 1; }; \
	  cp $(UNCHECKED_ORFS_RESULTS)/6_final.gds $(UNCHECKED_DIR)/final.gds && echo $$key > $(UNCHECKED_DIR)/unchecked.key; \
	fi

# Sign-off's files.synth: release 1.2's synthesized netlist with the same
# cells, under the names of the spares that the layout uses
unchecked-netlist: synth unchecked-route
	@key=$$(cat $(OUT)/synth.key $(UNCHECKED_DIR)/route.key $(SHARED_TCL) | sha256sum | cut -d' ' -f1); \
	if [ -f $(UNCHECKED_DIR)/synth.v ] && [ "$$(cat $(UNCHECKED_DIR)/synth.key 2>/dev/null)" = "$$key" ]; then \
	  echo "unchecked-netlist: inputs unchanged"; \
	else \
	  rm -f $(UNCHECKED_DIR)/synth.key $(UNCHECKED_DIR)/synth.v; \
	  echo "unchecked-netlist: running, log in $(UNCHECKED_DIR)/synth.log"; \
	  ECO_START=synth ECO_DIR=$(UNCHECKED_DIR) ECO_MAP=$(UNCHECKED_DIR)/spares.txt ECO_NETLIST=$(UNCHECKED_DIR)/synth.v \
	    $(OPENROAD) eco/unchecked.tcl > $(UNCHECKED_DIR)/synth.log 2>&1 || { tail -n 30 $(UNCHECKED_DIR)/synth.log; exit 1; }; \
	  grep '^eco:' $(UNCHECKED_DIR)/synth.log | head -3; \
	  test -f $(UNCHECKED_DIR)/synth.v && echo $$key > $(UNCHECKED_DIR)/synth.key; \
	fi

# picture of the ECO: the used spare cells by cluster and the change's nets
# on the final layout
UNCHECKED_PICTURE ?= doc/images/unchecked_eco.png
.PHONY: unchecked-picture
unchecked-picture: unchecked-route
	@awk '/^spare /{print "spare", $$3, $$4, $$5} /^net /{print}' $(UNCHECKED_DIR)/spares.txt > $(UNCHECKED_DIR)/change.txt
	QT_QPA_PLATFORM=offscreen PICTURE_ODB=$(CURDIR)/$(UNCHECKED_DIR)/final.odb PICTURE_PNG=$(CURDIR)/$(UNCHECKED_PICTURE) \
	  ECO_CHANGE=$(CURDIR)/$(UNCHECKED_DIR)/change.txt openroad -gui -no_init -no_splash -exit eco/picture.tcl > $(UNCHECKED_DIR)/picture.log 2>&1
	@test -s $(UNCHECKED_PICTURE) || { cat $(UNCHECKED_DIR)/picture.log; exit 1; }
