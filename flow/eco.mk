# routed database ECO
# Slack after the round is read on the extracted database, which is what sign-off reads, so the
# margins cover only the rerouting of the changed nets.
export ECO_SETUP_MARGIN = 4
export ECO_HOLD_MARGIN = 4
