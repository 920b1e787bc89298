# Meerkat-TOE build entry points. Stage rules live in mk/ and, for the tools
# that the flow names, in tools/.

SOCKETS ?= 24
THREADS ?= 8
BUILD   ?= build

.PHONY: all ci
all: place

include $(sort $(wildcard tools/*.mk))
include $(sort $(wildcard mk/*.mk))

# Continuous integration: the checks that run on every landing
ci:
	scripts/ci.sh
