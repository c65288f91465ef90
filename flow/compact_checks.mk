# Own checks of the compact derivative

.PHONY: signoff-compact-own
signoff-compact-own: signoff-top
