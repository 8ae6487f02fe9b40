# Frame-done levels: the STATUS.FRAME_DONE change as an ECO on the block

FD_SRC := build/frame_done/src
FD_PATCHES := eco/frame_done/rtl.patch $(wildcard eco/frame_done/bench.patch)
FD_DESIGN_JSON := $(FD_SRC)/design.json

.PHONY: frame-done-sources frame-done-bench frame-done-function

# Patch a copy of the sources
# The copy is laid anew every time, and the stages that read it compare
# content hashes, so an unchanged patch rebuilds nothing.
frame-done-sources:
	@rm -rf $(FD_SRC)
	@mkdir -p $(FD_SRC)
	@cp -r rtl tb model tests design.json $(FD_SRC)/
	@for patch in $(FD_PATCHES); do \
	  echo "frame-done-sources: applying $$patch"; \
	  patch -s -p1 -d $(FD_SRC) < $$patch || exit 1; \
	done
	@$(PYTHON) eco/frame_done/design.py design.json $(FD_SRC) > $(FD_DESIGN_JSON)
	@echo "frame-done-sources: patched sources in $(FD_SRC)"

frame-done-bench: frame-done-sources
	signoff run signoff/xsenc_frame_done.toml --only lock,design,bench -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/frame_done_bench

frame-done-function: frame-done-sources
	signoff run signoff/xsenc_frame_done.toml --only lock,design,bench,coverage,mutants -j $(SIGNOFF_JOBS) --out $(SIGNOFF_OUT)/frame_done_function
