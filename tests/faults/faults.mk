include Makefile

# a layout script of this folder on the copy's built files
fault-%: tests/faults/%.tcl
	@mkdir -p build/faults
	$(RUN_LAYOUT) 4 $< > build/faults/$*.log 2>&1 || { tail -20 build/faults/$*.log; exit 1; }
	@grep '^fault:' build/faults/$*.log
