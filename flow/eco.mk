# routed database ECO
# Repair reads the extracted routed database, as sign-off does, and the margins cover the change
# that routing the repaired nets again brings (a few picoseconds).
export ECO_SETUP_MARGIN = 8
export ECO_HOLD_MARGIN = 6
export ECO_ROUTE_ALL = 0
