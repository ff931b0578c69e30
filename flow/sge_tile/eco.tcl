# scan enable slews
# Sign-off reads the slew on the scan enable's tree although both modes hold it constant, and the
# extracted wires put 18 of its pins above 320 ps at FF.
unset_case_analysis [get_ports scan_en]
repair_design
set_case_analysis 0 [get_ports scan_en]

# hold at the fast corner
# The routed tile missed hold at FF by 1 ps on a load_data input, with the flow's multi-corner session
# reading it 1.6 ps better than a session with the fast corner alone, as sign-off times it. The margin
# covers that difference.
repair_timing -hold -hold_margin 6
