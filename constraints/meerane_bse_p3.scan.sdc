# times in ps, loads in fF

# The scan mode names ports alone, so the two-port constraints serve as they are.
source [file join [file dirname [info script]] meerane_bse.scan.sdc]
