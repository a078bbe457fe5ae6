# Content stamps of the flow's sources

STAMP_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
STAMPS := $(STAMP_ROOT)/build/stamps

# $(call stamp,NAME,FILES[,SETTINGS]) hashes FILES as the makefiles are read and
# gives build/stamps/NAME.sha, which holds their checksums, plus any SETTINGS
# words, and is rewritten only when these change. Rules depend on the stamp
# instead of the files, so that a fresh checkout, which dates every file anew,
# redoes no stage whose sources kept their content.
#
# The names are relative to the checkout, so a build/ carried over to a checkout
# at another path stays current. A missing source stops make while it reads the
# makefiles, whatever the goal. Files of the tools and the PDK therefore stay
# plain prerequisites; a checkout leaves their dates alone anyway.
stamp = $(strip \
	$(if $(strip $(2)),,$(error stamp $(1): no files given)) \
	$(shell $(call stamp_update,$(1),$(2),$(3))) \
	$(if $(filter 0,$(.SHELLSTATUS)),,$(error stamp $(1): cannot hash $(sort $(2)))) \
	$(STAMPS)/$(1).sha)

# The new listing goes in by a rename, so that a make started alongside never
# reads half of it.
stamp_update = cd $(STAMP_ROOT) \
	&& sums=$$(sha256sum -- $(sort $(2)) && printf '%s\n' $(3)) \
	&& mkdir -p $(STAMPS) \
	&& if [ "$$sums" != "$$(cat $(STAMPS)/$(1).sha 2> /dev/null)" ]; then \
		printf '%s\n' "$$sums" > $(STAMPS)/$(1).sha.$$$$ && mv $(STAMPS)/$(1).sha.$$$$ $(STAMPS)/$(1).sha; fi
