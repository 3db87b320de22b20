# checks

.PHONY: xcheck
xcheck:
	scripts/xcheck
