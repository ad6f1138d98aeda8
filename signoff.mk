# the whole sign-off: the layout from a clean checkout, the hand-off views, the sign-off
# command's full run and the project's own checks
.PHONY: signoff own-signoff

signoff: layout handoff
	@status=0; \
	$(SIGNOFF) run $(CONFIG) -j $(THREADS) || status=1; \
	scripts/own_signoff.sh || status=1; \
	exit $$status

own-signoff:
	scripts/own_signoff.sh
