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

# csa_port stages
PORT := $(BUILD)/csa_port
PORT_SYNTH := $(PORT)/synth.$(call hash,$(PORT_FILES) flow/scripts/synth.tcl flow/lib/kit.tcl flow/csa_port/setup.tcl).stamp
PORT_FLOORPLAN := $(PORT)/floorplan.$(call hash,flow/scripts/floorplan.tcl flow/lib/pins.tcl flow/csa_port/floorplan.tcl flow/csa_port/setup.tcl $(OPEN_LIB),$(PORT_SYNTH)).stamp
PORT_PLACE := $(PORT)/place.$(call hash,$(PORT_SDC) $(PLACE_LIB),$(PORT_FLOORPLAN)).stamp
PORT_ABSTRACT := $(PORT)/abstract.$(call hash,$(PORT_VIEW_SDC) flow/scripts/abstract.tcl flow/scripts/abstract.sh $(OPEN_LIB),$(PORT_PLACE)).stamp
PORT_ENV := FLOW_BLOCK=csa_port FLOW_OUT=$(PORT) FLOW_SDC=$(PORT_SDC) FLOW_FILES="$(PORT_FILES)"

# csa_top stages
TOP := $(BUILD)/csa_top
TOP_SYNTH := $(TOP)/synth.$(call hash,$(TOP_FILES) flow/scripts/synth.tcl flow/lib/kit.tcl flow/csa_top/setup.tcl).stamp
TOP_FLOORPLAN := $(TOP)/floorplan.$(call hash,flow/scripts/floorplan.tcl flow/lib/pins.tcl flow/csa_top/floorplan.tcl flow/csa_top/setup.tcl $(OPEN_LIB),$(TOP_SYNTH) $(PORT_ABSTRACT)).stamp
TOP_PLACE := $(TOP)/place.$(call hash,$(TOP_SDC) $(PLACE_LIB),$(TOP_FLOORPLAN)).stamp
TOP_ENV := FLOW_BLOCK=csa_top FLOW_OUT=$(TOP) FLOW_SDC=$(TOP_SDC) FLOW_FILES="$(TOP_FILES)" FLOW_PORT_ABSTRACT=$(PORT)/abstract

.PHONY: images all synth-csa_port floorplan-csa_port place-csa_port abstract-csa_port \
	synth-csa_top floorplan-csa_top place-csa_top ci-place ci signoff clean-flow

all: place-csa_port abstract-csa_port place-csa_top

synth-csa_port: $(PORT_SYNTH)
floorplan-csa_port: $(PORT_FLOORPLAN)
place-csa_port: $(PORT_PLACE)
abstract-csa_port: $(PORT_ABSTRACT)
synth-csa_top: $(TOP_SYNTH)
floorplan-csa_top: $(TOP_FLOORPLAN)
place-csa_top: $(TOP_PLACE)

$(PORT_SYNTH):
	@$(RUN) csa_port synth $@ env $(PORT_ENV) $(YOSYS) flow/scripts/synth.tcl

$(PORT_FLOORPLAN): | $(PORT_SYNTH)
	@$(RUN) csa_port floorplan $@ env $(PORT_ENV) $(OPENROAD) flow/scripts/floorplan.tcl

$(PORT_PLACE): | $(PORT_FLOORPLAN)
	@test -f $(PORT_SDC) || { echo "missing $(PORT_SDC)"; exit 1; }
	@$(RUN) csa_port place $@ env $(PORT_ENV) $(OPENROAD) flow/scripts/place.tcl

$(PORT_ABSTRACT): | $(PORT_PLACE)
	@$(RUN) csa_port abstract $@ env $(PORT_ENV) FLOW_SDC=$(PORT_VIEW_SDC) flow/scripts/abstract.sh

$(TOP_SYNTH):
	@$(RUN) csa_top synth $@ env $(TOP_ENV) $(YOSYS) flow/scripts/synth.tcl

$(TOP_FLOORPLAN): | $(TOP_SYNTH) $(PORT_ABSTRACT)
	@$(RUN) csa_top floorplan $@ env $(TOP_ENV) $(OPENROAD) flow/scripts/floorplan.tcl

$(TOP_PLACE): | $(TOP_FLOORPLAN)
	@test -f $(TOP_SDC) || { echo "missing $(TOP_SDC)"; exit 1; }
	@$(RUN) csa_top place $@ env $(TOP_ENV) $(OPENROAD) flow/scripts/place.tcl

# Check the placed partition's constraints, macros and supplies
ci-place: $(PORT_PLACE)
	@env $(PORT_ENV) $(OPENROAD) flow/scripts/check.tcl 2>&1 | tee $(PORT)/logs/check.log; \
	  test $${PIPESTATUS[0]} -eq 0 && grep -q '^ci-place: PASS' $(PORT)/logs/check.log

# Checks of every landing: sources, bench and mutants, constraints of both levels, and the placed partition
# An open item on signoff/pending leaves a run OPEN or PARTIAL with exit 0, and any other failure stops make.
SIGNOFF := signoff run -j 4
CHECK_PORT := env CHECK_BLOCK=csa_port CHECK_ODB=$(PORT)/place.odb CHECK_START_ODB=$(PORT)/floorplan.odb
ci: ci-place abstract-csa_port synth-csa_top
	$(SIGNOFF) signoff/csa_top.toml --only lock,design,bench,mutants --out build/ci/top
	$(SIGNOFF) signoff/csa_port.toml --only lock,design,bench --out build/ci/port
	$(SIGNOFF) signoff/csa_port.toml --early $(PORT)/place.odb --out build/ci/port_early
	$(SIGNOFF) signoff/csa_top.toml --early $(TOP)/synth.v --out build/ci/top_early
	$(CHECK_PORT) $(OPENROAD) tests/floorplan_check/check_floorplan.tcl

# Full sign-off of both levels, the partition first since the top's levels check reads its verdict
CHECK_TOP := env CHECK_BLOCK=csa_top CHECK_ODB=$(TOP)/place.odb CHECK_START_ODB=$(TOP)/floorplan.odb
signoff: place-csa_port abstract-csa_port place-csa_top
	$(SIGNOFF) signoff/csa_port.toml
	$(SIGNOFF) signoff/csa_top.toml
	$(CHECK_PORT) $(OPENROAD) tests/floorplan_check/check_floorplan.tcl
	$(CHECK_TOP) $(OPENROAD) tests/floorplan_check/check_floorplan.tcl
	$(MAKE) sims

# Reduce the placement pictures for the documents (ImageMagick)
images: place-csa_port place-csa_top
	convert $(PORT)/place.png -resize x500 -colors 32 PNG8:doc/images/csa_port_place.png
	convert $(TOP)/place.png -resize 800x -colors 32 PNG8:doc/images/csa_top_place.png

clean-flow:
	rm -rf $(BUILD)/csa_port $(BUILD)/csa_top

# Murphi models and own simulations
include model/Makefile.inc
include tests/Makefile.inc
