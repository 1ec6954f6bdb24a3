# Port hold target of revision B

# Hold the input pins' hold to release 1.2's
# Revision B's clock tree reaches the port registers later than release
# 1.2's and its ingest sits nearer the pins, so the models asked up to 2 ns
# more hold at the west inputs. Layout therefore repairs these inputs' hold
# against an earliest arrival of -0.25 ns, which puts delay behind their
# buffers. Sign-off keeps the specification's 0 ns.
set_input_delay {*}$outside -min -0.25 $west_inputs
