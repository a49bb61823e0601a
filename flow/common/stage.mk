# STAGE RUNNER
# A stage runs again only when the digest of its inputs and of its own command differs from the one in its
# stamp. Input files count by their contents alone, and the command counts with the checkout's path and the
# build folder's name replaced by fixed words, with or without a slash after the path, so a checkout or a build
# folder can move without running its stages again.
# A stage lists the stamp of the stage before it among its inputs, never that stage's database, whose bytes
# change on every write, and a stage that runs again drops the stamps of every stage after it.
# $(1) build folder, $(2) stages in order, $(3) stage, $(4) inputs, $(5) command
define run_stage
	@mkdir -p $(1)
	@for input in $(4); do [ -f $$input ] || { echo "$(3): missing input $$input"; exit 1; }; done; \
	digest=$$( { sha256sum $(4) | cut -d' ' -f1; \
	  echo '$(subst ','"'"',$(subst $(1),BUILD,$(subst $(CURDIR),PROJECT,$(5))))'; } | sha256sum | cut -d' ' -f1); \
	stamp=$(1)/$(3).stamp; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" = "$$digest" ]; then \
	  echo "$(3): inputs unchanged ($$digest)"; \
	else \
	  later=0; \
	  for stage in $(2); do \
	    if [ $$later = 1 ]; then rm -f $(1)/$$stage.stamp; fi; \
	    if [ $$stage = $(3) ]; then later=1; fi; \
	  done; \
	  rm -f $$stamp; \
	  echo "$(3): running"; \
	  ( $(5) ) > $(1)/$(3).log 2>&1; status=$$?; \
	  tail -n 25 $(1)/$(3).log; \
	  if [ $$status -ne 0 ]; then echo "$(3): FAILED, see $(1)/$(3).log"; exit 1; fi; \
	  echo "$$digest" > $$stamp; \
	fi
endef
