# Post-route ECO settings
# Each round's setup margin, and the targets that end the rounds. The setup target leaves room for sign-off's
# extraction to read a little worse than the ECO's own, so that the block keeps the 0.1 ns of setup margin that
# release 1.1 holds. With a target of 0.03 ns, run r21's first round stopped at +0.088 ns.
# Run r28's three rounds read +0.078, +0.079 and +0.093 ns, still rising, so a fourth round may follow. Run r42's
# four rounds read +0.050, -0.132, +0.073 and +0.098 ns, and sign-off read +0.098 ns on the S2 to S3 path of m4, so a
# fifth round may follow.
ECO_SETUP_MARGINS = 0.15 0.2 0.25 0.3 0.35
ECO_SETUP_TARGET = 0.12
ECO_HOLD_TARGET = 0.04
