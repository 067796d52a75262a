# release 3.1: the latency run with its long streams (1,700 pairs of 32x32 and
# 8x8 CUs and 60 random CUs), on the patched copy. The run takes about 22
# million cycles, so it stands outside the design's runs
R31_LATENCY_LONG_DIR := $(R31_DIR)/latency-long
R31_LATENCY_LONG := +test=latency +alternate8_pairs=1700 +random_cus=60

.PHONY: bench-latency-long-3.1

bench-latency-long-3.1: $(R31_FILE_LIST)
	@mkdir -p $(R31_LATENCY_LONG_DIR)
	@python3 -c 'import json; d = json.load(open("$(R31_SRC)/design.json")); print("\n".join(d["files"] + d["bench"]["files"]))' > $(R31_LATENCY_LONG_DIR)/files.f
	@$(SIMULATE) $(R31_LATENCY_LONG_DIR)/files.f $(R31_LATENCY_LONG) +period_ns=$(R20_PERIOD_NS) > $(R31_LATENCY_LONG_DIR)/latency.log 2>&1; \
	  status=$$?; \
	  last=$$(tail -1 $(R31_LATENCY_LONG_DIR)/latency.log); \
	  echo "$(R31_LATENCY_LONG): $$last"; \
	  [ $$status -eq 0 ] && [ "$$last" = "BENCH PASS" ]
