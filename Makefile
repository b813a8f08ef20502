# Oxted-DICT build: RTL to placed databases for both levels
SHELL := /bin/bash
BUILD := build
THREADS ?= 4
export TMPDIR := /tmp

.PHONY: all ci
all: bank-place bank-abstract top-place

include flow/common/rules.mk
include flow/dict_bank/rules.mk
include flow/id_dict/rules.mk

# Every landing: function checks, bank flow to global placement, early sign-off
ci:
	THREADS=$(THREADS) scripts/ci.sh
