# Core clock period of the grade

# Take the period from design.json's first clock, which the sign-off
# command also gives every bench run. Set CORE_PERIOD_NS to run the own
# runs at another grade of the same layout.
PYTHON ?= python3
ifndef CORE_PERIOD_NS
CORE_PERIOD_NS := $(shell $(PYTHON) -c "import json; print(json.load(open('design.json'))['clocks'][0]['period_ns'])")
endif
ifeq ($(CORE_PERIOD_NS),)
$(error no core clock period in design.json)
endif
CORE_PERIOD_PS := $(shell awk 'BEGIN { printf "%.1f", $(CORE_PERIOD_NS) * 1000 }')
