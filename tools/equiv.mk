# Equivalence: eqcheck through its wrapper
EQUIV_VERSION := $(shell eqcheck --version 2>/dev/null)
EQUIV = tools/equiv.sh
