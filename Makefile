# ldpc_slice: top-level targets
SHELL := /bin/bash
PYTHON ?= python3

.PHONY: all model cases test

all: model

-include model/model.mk
-include tb/tb.mk
-include flow/flow.mk
