# route clock taps and insertion at SS and FF, one corner per session
.PHONY: tap-report

tap-report:
	@mkdir -p $(FLAT)
	$(flat_pin) $(PYTHON) scripts/flat_timing.py taps --corners ss ff $(flat_design) \
	  --root htree_root_buffer/A --report $(FLAT)/tap_report.txt
