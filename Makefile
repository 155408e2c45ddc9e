# Ardmore-ECS build

SHELL := /bin/bash
TOP := ardmore_ecs
NUM_ENGINES ?= 4

RTL_FILES := $(sort $(wildcard rtl/*.sv))
SIM_MODELS := tb/models/fakeram7_256x256.sv tb/models/fakeram_256x64.sv tb/models/ICGx1_ASAP7_75t_L.sv

.PHONY: all help
all: synth

help:
	@echo "make synth | floorplan | place | grt | bench | bench-n2 | model-test | ci"

include $(sort $(wildcard tools/*.mk))
-include tb/bench.mk

# Reference model
.PHONY: model-test model-case
model-test:
	python3 tests/test_model.py
	python3 model/ecs_model.py check tests/cases/model_case.txt

model-case:
	python3 model/make_cases.py
