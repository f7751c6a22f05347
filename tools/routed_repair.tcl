# laypnr's repair of the routed block
# It repairs on extracted wires, routes the changed nets, extracts again and
# takes back a round that loses. On release 2.1's layouts the plain repair
# on extracted wires took back every step on a miss of 0.35 ns ("further
# steps gained less than they cost"), where this one gained 0.09 ns in four
# rounds and stopped with rounds left to make.
repair_routed_timing -rounds 10 -more_rounds -all_gains -hold_margin $::env(ECO_HOLD_SLACK_MARGIN) \
  -extract_args [list -ext_model_file $::env(EXTRACTION_RULES_SLOW)] \
  -route_args $::env(DETAILED_ROUTE_ARGS)
