# Unit tests of the ring master, TAP, memory BIST and retry memory wrapper
PYTHON ?= python3

.PHONY: all wrong

all:
	$(PYTHON) run.py

# Must fail: each bench with one wrong expectation
wrong:
	$(PYTHON) run.py --wrong
