# ============================================================================
# trials.mk    Later-trigger trials on the window_late run
# ============================================================================

SHELL := /bin/bash
BUILD ?= build

.PHONY: window-trials

window-trials:
	bash tests/cases/window_trials.sh $(BUILD)/window_trials
