# Speed grade 1.125 GHz: release 1.2, release 1.1's routed layout with the functional patch

export CLK_PERIOD = 889
