# Laumontite-PSB build
# Every result rebuilds from committed files; build/ holds the outputs.

.DEFAULT_GOAL := help

BUILD ?= build

include $(wildcard tools/*.mk)
include $(wildcard mk/*.mk)

.PHONY: help
help:
	@echo "make test       bench on the RTL (the CI test command)"
	@echo "make model      protocol model checks"
	@echo "make synth      synthesis of both levels"
	@echo "make place      both levels through placement"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off command"
