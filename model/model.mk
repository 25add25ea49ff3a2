.PHONY: model
