.PHONY: place
place:
	@echo "flow not written yet"; exit 1
