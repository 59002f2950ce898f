# Bumps of 16.0 um at a 50.0 um pitch for each rail, as feed points on the M9 straps.
# flow/sataran_sme/pdn.tcl writes this file with the floorplan; do not edit it.
[power]
sources.VDD = [["M9", 9.560, 10.430], ["M9", 20.360, 10.430], ["M9", 63.560, 10.430], ["M9", 117.560, 10.430], ["M9", 160.760, 10.430], ["M9", 171.560, 10.430], ["M9", 214.760, 10.430], ["M9", 257.960, 10.430], ["M9", 268.760, 10.430], ["M9", 311.960, 10.430], ["M9", 322.760, 10.430], ["M9", 365.960, 10.430], ["M9", 409.160, 10.430], ["M9", 419.960, 10.430], ["M9", 463.160, 10.430], ["M9", 517.160, 10.430], ["M9", 9.560, 60.430], ["M9", 20.360, 60.430], ["M9", 63.560, 60.430], ["M9", 117.560, 60.430], ["M9", 160.760, 60.430], ["M9", 171.560, 60.430], ["M9", 214.760, 60.430], ["M9", 257.960, 60.430], ["M9", 268.760, 60.430], ["M9", 311.960, 60.430], ["M9", 322.760, 60.430], ["M9", 365.960, 60.430], ["M9", 409.160, 60.430], ["M9", 419.960, 60.430], ["M9", 463.160, 60.430], ["M9", 517.160, 60.430], ["M9", 9.560, 110.430], ["M9", 20.360, 110.430], ["M9", 63.560, 110.430], ["M9", 117.560, 110.430], ["M9", 160.760, 110.430], ["M9", 171.560, 110.430], ["M9", 214.760, 110.430], ["M9", 257.960, 110.430], ["M9", 268.760, 110.430], ["M9", 311.960, 110.430], ["M9", 322.760, 110.430], ["M9", 365.960, 110.430], ["M9", 409.160, 110.430], ["M9", 419.960, 110.430], ["M9", 463.160, 110.430], ["M9", 517.160, 110.430], ["M9", 9.560, 160.430], ["M9", 20.360, 160.430], ["M9", 63.560, 160.430], ["M9", 117.560, 160.430], ["M9", 160.760, 160.430], ["M9", 171.560, 160.430], ["M9", 214.760, 160.430], ["M9", 257.960, 160.430], ["M9", 268.760, 160.430], ["M9", 311.960, 160.430], ["M9", 322.760, 160.430], ["M9", 365.960, 160.430], ["M9", 409.160, 160.430], ["M9", 419.960, 160.430], ["M9", 463.160, 160.430], ["M9", 517.160, 160.430], ["M9", 9.560, 210.430], ["M9", 20.360, 210.430], ["M9", 63.560, 210.430], ["M9", 117.560, 210.430], ["M9", 160.760, 210.430], ["M9", 171.560, 210.430], ["M9", 214.760, 210.430], ["M9", 257.960, 210.430], ["M9", 268.760, 210.430], ["M9", 311.960, 210.430], ["M9", 322.760, 210.430], ["M9", 365.960, 210.430], ["M9", 409.160, 210.430], ["M9", 419.960, 210.430], ["M9", 463.160, 210.430], ["M9", 517.160, 210.430]]
sources.VSS = [["M9", 36.560, 10.430], ["M9", 47.360, 10.430], ["M9", 90.560, 10.430], ["M9", 133.760, 10.430], ["M9", 144.560, 10.430], ["M9", 187.760, 10.430], ["M9", 241.760, 10.430], ["M9", 284.960, 10.430], ["M9", 295.760, 10.430], ["M9", 338.960, 10.430], ["M9", 392.960, 10.430], ["M9", 436.160, 10.430], ["M9", 446.960, 10.430], ["M9", 490.160, 10.430], ["M9", 533.360, 10.430], ["M9", 544.160, 10.430], ["M9", 36.560, 60.430], ["M9", 47.360, 60.430], ["M9", 90.560, 60.430], ["M9", 133.760, 60.430], ["M9", 144.560, 60.430], ["M9", 187.760, 60.430], ["M9", 241.760, 60.430], ["M9", 284.960, 60.430], ["M9", 295.760, 60.430], ["M9", 338.960, 60.430], ["M9", 392.960, 60.430], ["M9", 436.160, 60.430], ["M9", 446.960, 60.430], ["M9", 490.160, 60.430], ["M9", 533.360, 60.430], ["M9", 544.160, 60.430], ["M9", 36.560, 110.430], ["M9", 47.360, 110.430], ["M9", 90.560, 110.430], ["M9", 133.760, 110.430], ["M9", 144.560, 110.430], ["M9", 187.760, 110.430], ["M9", 241.760, 110.430], ["M9", 284.960, 110.430], ["M9", 295.760, 110.430], ["M9", 338.960, 110.430], ["M9", 392.960, 110.430], ["M9", 436.160, 110.430], ["M9", 446.960, 110.430], ["M9", 490.160, 110.430], ["M9", 533.360, 110.430], ["M9", 544.160, 110.430], ["M9", 36.560, 160.430], ["M9", 47.360, 160.430], ["M9", 90.560, 160.430], ["M9", 133.760, 160.430], ["M9", 144.560, 160.430], ["M9", 187.760, 160.430], ["M9", 241.760, 160.430], ["M9", 284.960, 160.430], ["M9", 295.760, 160.430], ["M9", 338.960, 160.430], ["M9", 392.960, 160.430], ["M9", 436.160, 160.430], ["M9", 446.960, 160.430], ["M9", 490.160, 160.430], ["M9", 533.360, 160.430], ["M9", 544.160, 160.430], ["M9", 36.560, 210.430], ["M9", 47.360, 210.430], ["M9", 90.560, 210.430], ["M9", 133.760, 210.430], ["M9", 144.560, 210.430], ["M9", 187.760, 210.430], ["M9", 241.760, 210.430], ["M9", 284.960, 210.430], ["M9", 295.760, 210.430], ["M9", 338.960, 210.430], ["M9", 392.960, 210.430], ["M9", 436.160, 210.430], ["M9", 446.960, 210.430], ["M9", 490.160, 210.430], ["M9", 533.360, 210.430], ["M9", 544.160, 210.430]]
