# Exceptions of the frozen check of release 1.0.1, written by make eco2-frozen-list from the ECO's report.
[frozen]
except = [
    # removed: the old fan-in cones of the changed registers
    "_050393_",
    "_060955_",
    "_060956_",
]
