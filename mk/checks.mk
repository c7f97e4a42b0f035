# Project checks outside sign-off

.PHONY: check-reset

check-reset:
	scripts/check_reset_x.sh
