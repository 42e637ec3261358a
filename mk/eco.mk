ECO1_DIR = build/eco1
ECO1_SRC = $(ECO1_DIR)/src
ECO1_PATCHES = $(sort $(wildcard eco/*.patch))

.PHONY: eco1-src

# Release 1.2's sources stay as they are. The ECO's patches are applied to a
# copy, and its design.json names the copy's files from the project's root.
eco1-src:
	@command -v patch > /dev/null || { echo "eco1-src: patch is not installed"; exit 1; }
	@rm -rf $(ECO1_DIR)/src.new
	@mkdir -p $(ECO1_DIR)/src.new
	@cp -r design.json rtl tb tests $(ECO1_DIR)/src.new/
	@for file in $(ECO1_PATCHES); do \
	  patch -s -p1 -d $(ECO1_DIR)/src.new < $$file || { echo "eco1-src: $$file does not apply"; exit 1; }; \
	done
	@mkdir -p $(ECO1_SRC)
	@rsync -rc --delete $(ECO1_DIR)/src.new/ $(ECO1_SRC)/
	@rm -rf $(ECO1_DIR)/src.new
	@python3 -c 'import json, sys; \
	  prefix = "$(ECO1_SRC)/"; \
	  local = lambda path: prefix + path if path.startswith(("rtl/", "tb/")) or path in ("rtl", "tb") else path; \
	  design = json.load(open(prefix + "design.json")); \
	  design["files"] = [local(path) for path in design["files"]]; \
	  design["inc"] = [local(path) for path in design["inc"]]; \
	  design["bench"]["files"] = [local(path) for path in design["bench"]["files"]]; \
	  design["bench"]["inc"] = [local(path) for path in design["bench"]["inc"]]; \
	  json.dump(design, open("$(ECO1_DIR)/design.json.new", "w"), indent=2)'
	@cmp -s $(ECO1_DIR)/design.json.new $(ECO1_DIR)/design.json || mv $(ECO1_DIR)/design.json.new $(ECO1_DIR)/design.json
	@rm -f $(ECO1_DIR)/design.json.new
