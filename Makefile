# Athwart-VIU implementation flow

SHELL := /bin/bash
.SHELLFLAGS := -eo pipefail -c
.DELETE_ON_ERROR:
.SUFFIXES:
.DEFAULT_GOAL := tile-place

PYTHON ?= python3
KLAYOUT_PYTHON ?= $(PYTHON_EXE)
YOSYS ?= yosys
OPENROAD ?= openroad
THREADS := 4

# Tool runs
# Every run is timed. Its elapsed time and peak memory are appended to the file named first.
TIMED = /usr/bin/time -f 'elapsed %e s, peak memory %M kB' -a -o
OPENROAD_TCL = $(OPENROAD) -no_init -no_splash -threads $(THREADS) -exit
OPENROAD_PY = $(OPENROAD) -python -no_splash -threads $(THREADS) -exit

# Content stamps
# Stages are keyed on a sha256 of their input files and settings, because the checkout is laid anew
# each session and its dates mean nothing. The stamp is rewritten only when the sum changes.
# Arguments: input files, names of make variables.
define content_stamp
	@mkdir -p $(@D)
	@{ $(foreach name,$(2),echo '$(name)=$($(name))';) sha256sum $(1); } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv -f $@.new $@; echo "inputs changed: $@"; fi
endef

.PHONY: FORCE
FORCE:

include flow/tile.mk
-include flow/cluster.mk

# Common targets
# The cluster's rules add their own prerequisites to these from flow/cluster.mk.
.PHONY: synth place views early clean
synth: tile-synth
place: tile-place
views: tile-views
early: tile-early
clean: tile-clean

# Own checks and the test command
include flow/checks.mk
include flow/ci.mk
include flow/signoff.mk
include flow/handoff.mk
