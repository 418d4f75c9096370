DESIGN := lpl
BUILD_DIR ?= build/$(DESIGN)

.DELETE_ON_ERROR:
.PHONY: all
all: synth

# build folder
# build/ is normally a link to a cache folder; a plain folder stands in where it is missing.
build:
	mkdir -p $@

$(BUILD_DIR): | build
	mkdir -p $@

# stage stamps
# A stage is redone when the hash of its inputs and settings changes, whatever the files' dates.
# Its stamp carries that hash in its name, and a new stamp removes the stage's older ones.
content_hash = $(shell { printf '%s\n' '$(2)'; cat $(1); } | sha256sum | cut -c1-16)

$(BUILD_DIR)/stamps/%: | $(BUILD_DIR)
	mkdir -p $(@D)
	rm -f $(@D)/$(basename $*).*
	touch $@

include tools/synth.mk
include tools/equiv.mk
-include tools/layout.mk
-include tools/backend.mk
