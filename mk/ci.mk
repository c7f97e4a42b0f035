# Continuous integration, as .ci/run calls it

.PHONY: ci
ci:
	scripts/ci.sh
