RELEASES = 1.0 1.1 1.2 1.2.1
RELEASE_COMMIT_1.0 = 0b557b5
RELEASE_COMMIT_1.1 = e695c42
RELEASE_COMMIT_1.2 = ea60d6b
RELEASE_COMMIT_1.2.1 = 8e82942
RELEASE_HOME = build/releases
RELEASE_TARGET ?= signoff

.PHONY: releases release-synth-check $(addprefix release-,$(RELEASES)) $(addprefix release-tree-,$(RELEASES))

releases: $(addprefix release-,$(RELEASES))

# release tree
# The tree is unpacked again only when its files are not the commit's, and
# its build/ is kept, so that a stopped rebuild resumes. Only a tree of
# another commit loses its build/ with it.
$(addprefix release-tree-,$(RELEASES)): release-tree-%:
	@tree=$(RELEASE_HOME)/$*; stamp=$(RELEASE_HOME)/$*.commit; \
	commit=$$(git rev-parse --verify "$(RELEASE_COMMIT_$*)^{commit}") || exit 1; \
	git_tree() { GIT_INDEX_FILE=$(CURDIR)/$(RELEASE_HOME)/$*.index \
	  git --git-dir=$$(git rev-parse --absolute-git-dir) --work-tree=$$tree "$$@"; }; \
	if [ -f $$stamp ] && [ "$$(cat $$stamp)" != "$$commit" ]; then \
	  echo "release-$*: $$tree holds $$(cat $$stamp), removed"; \
	  rm -rf $$tree $$stamp; \
	fi; \
	mkdir -p $$tree; \
	git_tree read-tree $$commit && git_tree update-index -q --refresh > /dev/null; \
	if git_tree diff-files --quiet && [ -z "$$(git_tree ls-files --others --exclude-standard)" ]; then \
	  echo "release-$*: $$tree is $$commit"; \
	else \
	  echo "release-$*: unpacking $$commit in $$tree"; \
	  find $$tree -mindepth 1 -maxdepth 1 ! -name build -exec rm -rf {} +; \
	  git archive --format=tar $$commit | tar -x -C $$tree || exit 1; \
	fi; \
	echo $$commit > $$stamp

# release rebuild
# The release's own Makefile, limits and sign-off configuration judge it.
$(addprefix release-,$(RELEASES)): release-%: release-tree-%
	$(MAKE) --no-print-directory -C $(RELEASE_HOME)/$* $(RELEASE_TARGET) NUM_CORES=$(NUM_CORES)

# synthesized netlists of the releases
# The earlier rebuild of release 1.0 in build/base_1.0 is compared too when it
# is there. Yosys writes each source's absolute path into the src attributes,
# and each tree lies in a folder of its own, so the netlists are compared by
# the digest with those paths made relative to the tree. The plain digest is
# printed beside it.
# Releases 1.0 and 1.1 synthesize the same RTL; release 1.2's RTL adds clock
# gates, so its netlist is not among them.
RELEASE_NETLISTS ?= $(foreach release,1.0 1.1,$(RELEASE_HOME)/$(release)/build/flow/synth.v)
BASE_NETLIST ?= build/base_1.0/synth.v
release-synth-check:
	@mkdir -p $(RELEASE_HOME)
	@status=0; files=""; \
	for file in $(RELEASE_NETLISTS); do \
	  if [ -f $$file ]; then files="$$files $$file"; else echo "release-synth-check: $$file missing"; status=1; fi; \
	done; \
	if [ -f $(BASE_NETLIST) ]; then files="$$files $(BASE_NETLIST)"; \
	else echo "release-synth-check: no $(BASE_NETLIST), compared without it"; fi; \
	for file in $$files; do \
	  plain=$$(sha256sum < $$file | cut -d' ' -f1); \
	  relative=$$(sed -E 's#(["|])/[^"|:]*/rtl/#\1rtl/#g' $$file | sha256sum | cut -d' ' -f1); \
	  echo "$$plain $$relative $$file"; \
	done > $(RELEASE_HOME)/synth_check.txt; \
	cat $(RELEASE_HOME)/synth_check.txt; \
	if [ $$(cut -d' ' -f2 $(RELEASE_HOME)/synth_check.txt | sort -u | wc -l) -gt 1 ]; then \
	  echo "release-synth-check: the netlists differ"; status=1; \
	elif [ $$(cut -d' ' -f1 $(RELEASE_HOME)/synth_check.txt | sort -u | wc -l) -gt 1 ]; then \
	  echo "release-synth-check: the plain digests differ only in the source paths of the src attributes"; \
	fi; \
	test $$status -eq 0 && echo "release-synth-check: $$(echo $$files | wc -w) netlists equal"; \
	exit $$status
