# Mahaleb-CSA implementation

SHELL := /bin/bash
FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME
export TMPDIR := /tmp
PYTHON ?= python3
BUILD := build/flow
RUN := flow/scripts/run_stage.sh
OPENROAD := openroad -exit -no_init
YOSYS := yosys -c

# RTL files of each block, from its design JSON
json_files = $(shell $(PYTHON) -c 'import json; print(" ".join(json.load(open("$(1)"))["files"]))' 2>/dev/null)
PORT_FILES ?= $(call json_files,designs/csa_port.json)
TOP_FILES ?= $(call json_files,design.json)

# Constraints of each block's main mode
PORT_SDC ?= constraints/csa_port/fabric_locked.sdc
PORT_VIEW_SDC ?= flow/csa_port/views.sdc
TOP_SDC ?= constraints/csa_top/fabric_locked.sdc

# Hash the names and contents of files, and the stamps of the stages before, so a stage redoes only
# when what it reads has changed
hash = $(shell (echo $(1) $(2); cat $(1) 2>&1) | sha256sum | cut -c1-16)

OPEN_LIB := flow/lib/open.tcl flow/lib/kit.tcl
PLACE_LIB := flow/scripts/place.tcl flow/lib/scan.tcl flow/lib/report.tcl flow/scripts/image.py $(OPEN_LIB)

CTS_LIB := flow/lib/routed.tcl flow/lib/balance.tcl flow/lib/report.tcl flow/scripts/repair.tcl $(OPEN_LIB)

# csa_port stages
PORT := $(BUILD)/csa_port
PORT_SYNTH := $(PORT)/synth.$(call hash,$(PORT_FILES) flow/scripts/synth.tcl flow/lib/kit.tcl flow/csa_port/setup.tcl).stamp
PORT_FLOORPLAN := $(PORT)/floorplan.$(call hash,flow/scripts/floorplan.tcl flow/lib/pins.tcl flow/csa_port/floorplan.tcl flow/csa_port/setup.tcl $(OPEN_LIB),$(PORT_SYNTH)).stamp
PORT_PLACE := $(PORT)/place.$(call hash,$(PORT_SDC) $(PLACE_LIB),$(PORT_FLOORPLAN)).stamp
PORT_CTS := $(PORT)/cts.$(call hash,$(PORT_SDC) flow/scripts/cts.tcl flow/scripts/cts.sh flow/scripts/scan_clock.tcl flow/csa_port/scan_clock.tcl flow/csa_port/clock.tcl flow/csa_port/route.tcl $(CTS_LIB),$(PORT_PLACE)).stamp
PORT_GRT := $(PORT)/grt.$(call hash,$(PORT_SDC) flow/scripts/grt.tcl flow/scripts/grt.sh flow/csa_port/clock.tcl flow/csa_port/route.tcl $(CTS_LIB),$(PORT_CTS)).stamp
PORT_ROUTE := $(PORT)/route.$(call hash,flow/scripts/drt.tcl flow/csa_port/detail.tcl $(OPEN_LIB),$(PORT_GRT)).stamp
PORT_ECO := $(PORT)/eco.$(call hash,$(PORT_SDC) flow/scripts/eco.tcl flow/scripts/eco.sh flow/scripts/eco_extract.tcl flow/csa_port/eco.tcl flow/csa_port/route.tcl flow/csa_port/detail.tcl $(CTS_LIB),$(PORT_ROUTE)).stamp
PORT_FINAL := $(PORT)/final.$(call hash,$(PORT_SDC) flow/scripts/final.tcl flow/scripts/final_fast.tcl flow/scripts/final.sh flow/scripts/wires.py $(CTS_LIB),$(PORT_ECO)).stamp
PORT_ABSTRACT := $(PORT)/abstract.$(call hash,$(PORT_VIEW_SDC) flow/scripts/abstract.tcl flow/scripts/abstract.sh $(OPEN_LIB),$(PORT_PLACE)).stamp
PORT_TREE_VIEWS := $(PORT)/tree_views.$(call hash,$(PORT_VIEW_SDC) flow/scripts/abstract.tcl flow/scripts/abstract.sh $(OPEN_LIB),$(PORT_CTS)).stamp
PORT_VIEWS := $(PORT)/views.$(call hash,$(PORT_VIEW_SDC) $(PORT_SDC) flow/scripts/abstract.tcl flow/scripts/abstract.sh flow/scripts/views.sh flow/scripts/view_latency.tcl $(OPEN_LIB),$(PORT_FINAL)).stamp
PORT_ENV := FLOW_BLOCK=csa_port FLOW_OUT=$(PORT) FLOW_SDC=$(PORT_SDC) FLOW_FILES="$(PORT_FILES)"

# csa_top stages
TOP := $(BUILD)/csa_top
TOP_SYNTH := $(TOP)/synth.$(call hash,$(TOP_FILES) flow/scripts/synth.tcl flow/lib/kit.tcl flow/csa_top/setup.tcl).stamp
TOP_FLOORPLAN := $(TOP)/floorplan.$(call hash,flow/scripts/floorplan.tcl flow/lib/pins.tcl flow/csa_top/floorplan.tcl flow/csa_top/setup.tcl $(OPEN_LIB),$(TOP_SYNTH) $(PORT_TREE_VIEWS)).stamp
TOP_PLACE := $(TOP)/place.$(call hash,$(TOP_SDC) $(PLACE_LIB),$(TOP_FLOORPLAN)).stamp
TOP_CTS := $(TOP)/cts.$(call hash,$(TOP_SDC) flow/scripts/cts.tcl flow/scripts/cts.sh flow/scripts/scan_clock.tcl flow/csa_top/scan_clock.tcl flow/csa_top/clock.tcl flow/csa_top/htree.tcl flow/csa_top/anchor.tcl flow/csa_top/route.tcl $(CTS_LIB),$(TOP_PLACE) $(PORT_VIEWS)).stamp
TOP_GRT := $(TOP)/grt.$(call hash,$(TOP_SDC) flow/scripts/grt.tcl flow/scripts/grt.sh flow/csa_top/clock.tcl flow/csa_top/htree.tcl flow/csa_top/anchor.tcl flow/csa_top/route.tcl $(CTS_LIB),$(TOP_CTS)).stamp
TOP_ROUTE := $(TOP)/route.$(call hash,flow/scripts/drt.tcl flow/csa_top/detail.tcl $(OPEN_LIB),$(TOP_GRT)).stamp
TOP_ECO := $(TOP)/eco.$(call hash,$(TOP_SDC) $(TOP_SDC:fabric_locked.sdc=line_locked.sdc) $(TOP_SDC:fabric_locked.sdc=scan_shift.sdc) flow/scripts/eco.tcl flow/csa_top/eco.sh flow/scripts/vt_hold.tcl flow/lib/free_gates.tcl flow/csa_top/capture_trim.tcl flow/csa_top/late_trim.tcl flow/csa_top/early_trim.tcl constraints/csa_port/fabric_locked.sdc flow/scripts/eco_extract.tcl flow/csa_top/eco.tcl flow/csa_top/route.tcl flow/csa_top/detail.tcl $(CTS_LIB),$(TOP_ROUTE) $(PORT_VIEWS)).stamp
TOP_FINAL := $(TOP)/final.$(call hash,$(TOP_SDC) flow/scripts/final.tcl flow/scripts/final_fast.tcl flow/scripts/final.sh flow/scripts/wires.py $(CTS_LIB),$(TOP_ECO) $(PORT_VIEWS)).stamp
TOP_ENV := FLOW_BLOCK=csa_top FLOW_OUT=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_FILES="$(TOP_FILES)" \
  FLOW_PORT_ABSTRACT=$(PORT)/views FLOW_PORT_GDS=$(PORT)/final.gds
# The top is floorplanned and placed on the partition's views after the partition's clock tree, so that it can
# start while the partition routes. Its clock tree and every later stage use the routed partition's views,
# since a top balanced to the tree views reached the partitions' output registers 49 ps early at FF. Both
# abstracts block M1 to M5 over the whole partition.
TOP_EARLY_ENV := $(TOP_ENV) FLOW_PORT_ABSTRACT=$(PORT)/tree_views

.PHONY: images all synth-csa_port floorplan-csa_port place-csa_port abstract-csa_port \
	synth-csa_top floorplan-csa_top place-csa_top ci-place ci signoff clean-flow

all: views-csa_port
	$(MAKE) final-csa_top

synth-csa_port: $(PORT_SYNTH)
floorplan-csa_port: $(PORT_FLOORPLAN)
place-csa_port: $(PORT_PLACE)
cts-csa_port: $(PORT_CTS)
grt-csa_port: $(PORT_GRT)
route-csa_port: $(PORT_ROUTE)
eco-csa_port: $(PORT_ECO)
final-csa_port: $(PORT_FINAL)
tree-views-csa_port: $(PORT_TREE_VIEWS)
views-csa_port: $(PORT_VIEWS)
abstract-csa_port: $(PORT_ABSTRACT)
synth-csa_top: $(TOP_SYNTH)
floorplan-csa_top: $(TOP_FLOORPLAN)
place-csa_top: $(TOP_PLACE)
cts-csa_top: $(TOP_CTS)
grt-csa_top: $(TOP_GRT)
route-csa_top: $(TOP_ROUTE)
eco-csa_top: $(TOP_ECO)
final-csa_top: $(TOP_FINAL)

$(PORT_SYNTH):
	@$(RUN) csa_port synth $@ env $(PORT_ENV) $(YOSYS) flow/scripts/synth.tcl

$(PORT_FLOORPLAN): | $(PORT_SYNTH)
	@$(RUN) csa_port floorplan $@ env $(PORT_ENV) $(OPENROAD) flow/scripts/floorplan.tcl

$(PORT_PLACE): | $(PORT_FLOORPLAN)
	@test -f $(PORT_SDC) || { echo "missing $(PORT_SDC)"; exit 1; }
	@$(RUN) csa_port place $@ env $(PORT_ENV) $(OPENROAD) flow/scripts/place.tcl

$(PORT_CTS): | $(PORT_PLACE)
	@$(RUN) csa_port cts $@ env $(PORT_ENV) flow/scripts/cts.sh

$(PORT_GRT): | $(PORT_CTS)
	@$(RUN) csa_port grt $@ env $(PORT_ENV) flow/scripts/grt.sh

$(PORT_ROUTE): | $(PORT_GRT)
	@$(RUN) csa_port route $@ env $(PORT_ENV) $(OPENROAD) flow/scripts/drt.tcl

# Setup and hold ECO on the routed database
$(PORT_ECO): | $(PORT_ROUTE)
	@$(RUN) csa_port eco $@ env $(PORT_ENV) flow/scripts/eco.sh

$(PORT_FINAL): | $(PORT_ECO)
	@$(RUN) csa_port final $@ env $(PORT_ENV) flow/scripts/final.sh

# Early views of the placed partition, for the checks of each landing
$(PORT_ABSTRACT): | $(PORT_PLACE)
	@$(RUN) csa_port abstract $@ env $(PORT_ENV) FLOW_SDC=$(PORT_VIEW_SDC) \
	  FLOW_VIEW_ODB=$(PORT)/place.odb FLOW_VIEW_DIR=$(PORT)/abstract flow/scripts/abstract.sh

# Views of the partition with its clock tree, for the top's floorplan and placement
$(PORT_TREE_VIEWS): | $(PORT_CTS)
	@$(RUN) csa_port tree_views $@ env $(PORT_ENV) FLOW_SDC=$(PORT_VIEW_SDC) FLOW_VIEW_TREE=1 \
	  FLOW_VIEW_ODB=$(PORT)/cts.odb FLOW_VIEW_DIR=$(PORT)/tree_views flow/scripts/abstract.sh

# Views of the routed partition and its mean register latencies, for the top
$(PORT_VIEWS): | $(PORT_FINAL)
	@$(RUN) csa_port views $@ env $(PORT_ENV) FLOW_SDC=$(PORT_VIEW_SDC) FLOW_MODE_SDC=$(PORT_SDC) \
	  FLOW_VIEW_ODB=$(PORT)/final.odb FLOW_VIEW_SPEF=$(PORT)/final.spef FLOW_VIEW_DIR=$(PORT)/views flow/scripts/views.sh

$(TOP_SYNTH):
	@$(RUN) csa_top synth $@ env $(TOP_ENV) $(YOSYS) flow/scripts/synth.tcl

$(TOP_FLOORPLAN): | $(TOP_SYNTH) $(PORT_TREE_VIEWS)
	@$(RUN) csa_top floorplan $@ env $(TOP_EARLY_ENV) $(OPENROAD) flow/scripts/floorplan.tcl

$(TOP_PLACE): | $(TOP_FLOORPLAN)
	@test -f $(TOP_SDC) || { echo "missing $(TOP_SDC)"; exit 1; }
	@$(RUN) csa_top place $@ env $(TOP_EARLY_ENV) $(OPENROAD) flow/scripts/place.tcl

$(TOP_CTS): | $(TOP_PLACE) $(PORT_VIEWS)
	@$(RUN) csa_top cts $@ env $(TOP_ENV) flow/scripts/cts.sh

$(TOP_GRT): | $(TOP_CTS)
	@$(RUN) csa_top grt $@ env $(TOP_ENV) flow/scripts/grt.sh

$(TOP_ROUTE): | $(TOP_GRT)
	@$(RUN) csa_top route $@ env $(TOP_ENV) $(OPENROAD) flow/scripts/drt.tcl

$(TOP_ECO): | $(TOP_ROUTE) $(PORT_VIEWS)
	@$(RUN) csa_top eco $@ env $(TOP_ENV) flow/csa_top/eco.sh

$(TOP_FINAL): | $(TOP_ECO) $(PORT_VIEWS)
	@$(RUN) csa_top final $@ env $(TOP_ENV) flow/scripts/final.sh

# Check the placed partition's constraints, macros and supplies
ci-place: $(PORT_PLACE)
	@env $(PORT_ENV) $(OPENROAD) flow/scripts/check.tcl 2>&1 | tee $(PORT)/logs/check.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^ci-place: PASS' $(PORT)/logs/check.log

# Checks of every landing: sources, bench and mutants of both levels, the placed partition with its constraint
# and floorplan checks, sign-off's early runs on both levels, and the top's floorplan check
# The RTL checks of both levels run beside the layout steps, each in its own job, and make prints each job's
# output when it ends. An open item on signoff/pending leaves a run OPEN or PARTIAL with exit 0, and any other
# failure fails the target.
SIGNOFF := signoff run -j 4
CHECK_PORT := env CHECK_BLOCK=csa_port CHECK_ODB=$(PORT)/place.odb CHECK_START_ODB=$(PORT)/floorplan.odb
ci:
	$(MAKE) -j3 -k -Otarget ci-rtl-top ci-rtl-port ci-layout

.PHONY: ci-rtl-top ci-rtl-port ci-layout ci-floorplan-top
ci-rtl-top:
	$(SIGNOFF) signoff/csa_top.toml --only lock,design,bench,mutants,coverage --out build/ci/top

ci-rtl-port:
	$(SIGNOFF) signoff/csa_port.toml --only lock,design,bench,mutants,coverage --out build/ci/port

ci-layout: ci-place abstract-csa_port synth-csa_top
	$(SIGNOFF) signoff/csa_port.toml --early $(PORT)/place.odb --out build/ci/port_early
	$(SIGNOFF) signoff/csa_top.toml --early $(TOP)/synth.v -D port_views=$(PORT)/abstract --out build/ci/top_early
	$(CHECK_PORT) $(OPENROAD) tests/floorplan_check/check_floorplan.tcl
	$(MAKE) --no-print-directory ci-floorplan-top

# Floorplan the top on the placed partition's views and check it without placement
# Those views have the outline, pins and obstructions of the tree views that the top's own floorplan stage
# reads, so both stages place the pins, partitions and SRAMs alike.
CI_TOP := build/ci/csa_top
ci-floorplan-top: abstract-csa_port synth-csa_top
	@mkdir -p $(CI_TOP)
	cp $(TOP)/synth.v $(CI_TOP)/synth.v
	@env $(TOP_ENV) FLOW_OUT=$(CI_TOP) FLOW_PORT_ABSTRACT=$(PORT)/abstract $(OPENROAD) flow/scripts/floorplan.tcl \
	  > $(CI_TOP)/floorplan.log 2>&1 && ! grep -qE '^(\[ERROR|Error:|ERROR:)' $(CI_TOP)/floorplan.log \
	  || { tail -n 25 $(CI_TOP)/floorplan.log; echo "ci-floorplan-top: the top's floorplan stage failed"; exit 1; }
	env CHECK_BLOCK=csa_top CHECK_STAGE=floorplan CHECK_ODB=$(CI_TOP)/floorplan.odb CHECK_START_ODB=$(CI_TOP)/floorplan.odb \
	  $(OPENROAD) tests/floorplan_check/check_floorplan.tcl

# Full sign-off of both levels from the sources, the partition first, since the top is built on its views and
# the top's levels check reads its verdict. Each level's make runs afresh, so that its stamps follow the files
# that the level before has just written. The project's own checks run afterwards, and any failure fails the
# target at the end.
CHECK_TOP := env CHECK_BLOCK=csa_top CHECK_ODB=$(TOP)/place.odb CHECK_START_ODB=$(TOP)/floorplan.odb
# Steps that need no result of each other run side by side: the top's synthesis and placement beside the
# partition's routing, the partition's sign-off beside the top's clock tree and routing, and the scan shift
# simulations beside the top's sign-off (eight jobs), which flat timing and the IR sum read afterwards. The
# clock report reads flat timing's tables, so it follows flat timing. A failed partition sign-off does not
# stop the top, whose sign-off then fails its levels check.
SIGNOFF_TOP := signoff run -j 8
signoff:
	$(MAKE) tree-views-csa_port
	$(MAKE) -j2 views-csa_port place-csa_top
	@status=0; \
	$(MAKE) -j2 -k signoff-csa_port final-csa_top || status=1; \
	$(MAKE) --no-print-directory sim-scan > $(BUILD)/sim_scan.log 2>&1 & scan=$$!; \
	$(SIGNOFF_TOP) signoff/csa_top.toml || status=1; \
	$(MAKE) --no-print-directory vt-share || status=1; \
	$(CHECK_PORT) $(OPENROAD) tests/floorplan_check/check_floorplan.tcl || status=1; \
	$(CHECK_TOP) $(OPENROAD) tests/floorplan_check/check_floorplan.tcl || status=1; \
	$(MAKE) --no-print-directory flat-timing || status=1; \
	$(MAKE) --no-print-directory clock-report || status=1; \
	$(MAKE) --no-print-directory ir-sum || status=1; \
	$(MAKE) --no-print-directory sims || status=1; \
	wait $$scan || status=1; \
	cat $(BUILD)/sim_scan.log; \
	exit $$status

.PHONY: signoff-csa_port
signoff-csa_port:
	$(SIGNOFF) signoff/csa_port.toml

# Reduce the placement pictures for the documents (ImageMagick)
images: place-csa_port place-csa_top
	convert $(PORT)/place.png -resize x500 -colors 32 PNG8:doc/images/csa_port_place.png
	convert $(TOP)/place.png -resize 800x -colors 32 PNG8:doc/images/csa_top_place.png
	test ! -f $(PORT)/final_wires.png || convert $(PORT)/final_wires.png -resize x800 -colors 32 PNG8:doc/images/csa_port_route.png
	test ! -f $(TOP)/final_wires.png || convert $(TOP)/final_wires.png -colors 32 PNG8:doc/images/csa_top_route.png

clean-flow:
	rm -rf $(BUILD)/csa_port $(BUILD)/csa_top

# Murphi models and own simulations
include model/Makefile.inc
include tests/Makefile.inc

# Hand-off views of both levels in build/handoff, from the databases of the final stages
# The final stamps are taken as they stand, whichever flow files wrote them, so that a hand-off never
# reroutes a block; build/handoff/stamps.txt names them and says when they are older than the flow files.
.PHONY: handoff
handoff: $(wildcard $(PORT)/final.*.stamp $(TOP)/final.*.stamp)
	@test -n "$(wildcard $(PORT)/final.*.stamp)" || { echo "handoff: run make all first, no final stage in $(PORT)"; exit 1; }
	@test -n "$(wildcard $(TOP)/final.*.stamp)" || { echo "handoff: run make all first, no final stage in $(TOP)"; exit 1; }
	HANDOFF_PORT_STAMP=$(PORT_FINAL) HANDOFF_TOP_STAMP=$(TOP_FINAL) flow/scripts/handoff.sh
