# Timing as sign-off reads it

# Sign-off times by the libraries' tables on extracted wires, without
# crosstalk, so the steps aim at that and buffer no net for coupling alone
set_signoff_aim -plain
