# build products go to build/, which is never committed
BUILD ?= build
THREADS ?= 8
export BUILD THREADS

.PHONY: all model bench signoff-ci clean

all: place

include model/model.mk
include flow/flow.mk

bench:
	signoff run signoff/act_top.toml --only lock,design,bench --out $(BUILD)/signoff/bench

clean:
	rm -rf $(BUILD)/*
