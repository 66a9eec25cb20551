# Register inputs that the refusal ECO changes though eco_cones.py's patterns
# show no difference. record_valid loads base_pending_next | (|count_pending_next),
# which differs only while a code-31 record leaves, a refusal arrives and no
# counter is pending; sign-off's rtl check found it on the first ECO'd top.
record_valid_reg D
