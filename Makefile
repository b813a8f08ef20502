# Oxted-DICT build: RTL to placed (and later routed) databases for both levels
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all
all: handoff

include flow/common/rules.mk
include flow/dict_bank/rules.mk
include flow/id_dict/rules.mk
