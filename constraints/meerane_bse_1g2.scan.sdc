# times in ps, loads in fF

# The scan mode names ports alone and runs at 10 ns, so the two-port
# constraints serve as they are.
source [file join [file dirname [info script]] meerane_bse.scan.sdc]
