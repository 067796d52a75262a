# release 1.2: the decision count across its wrap, on the patched copy. The run
# takes about 40 million cycles, so it stands outside the design's runs
ECO12_WRAP_DIR := $(ECO12_DIR)/wrap

.PHONY: bench-wrap-1.2

bench-wrap-1.2: $(ECO12_FILE_LIST)
	@mkdir -p $(ECO12_WRAP_DIR)
	@python3 -c 'import json; d = json.load(open("$(ECO12_SRC)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(ECO12_WRAP_DIR)/files.f
	@$(SIMULATE) $(ECO12_WRAP_DIR)/files.f +test=wrap +period_ns=0.889 > $(ECO12_WRAP_DIR)/wrap.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -1 $(ECO12_WRAP_DIR)/wrap.log); \
	  echo "test=wrap: $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
