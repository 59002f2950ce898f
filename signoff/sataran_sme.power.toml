# Bumps of 16.0 um at a 50.0 um pitch for each rail, as feed points on the M9 straps.
# flow/sataran_sme/pdn.tcl writes this file with the floorplan; do not edit it.
[power]
sources.VDD = [["M9", 9.560, 35.025], ["M9", 20.360, 35.025], ["M9", 63.560, 35.025], ["M9", 117.560, 35.025], ["M9", 160.760, 35.025], ["M9", 171.560, 35.025], ["M9", 214.760, 35.025], ["M9", 257.960, 35.025], ["M9", 268.760, 35.025], ["M9", 311.960, 35.025], ["M9", 322.760, 35.025], ["M9", 365.960, 35.025], ["M9", 409.160, 35.025], ["M9", 419.960, 35.025], ["M9", 463.160, 35.025], ["M9", 517.160, 35.025], ["M9", 9.560, 85.025], ["M9", 20.360, 85.025], ["M9", 63.560, 85.025], ["M9", 117.560, 85.025], ["M9", 160.760, 85.025], ["M9", 171.560, 85.025], ["M9", 214.760, 85.025], ["M9", 257.960, 85.025], ["M9", 268.760, 85.025], ["M9", 311.960, 85.025], ["M9", 322.760, 85.025], ["M9", 365.960, 85.025], ["M9", 409.160, 85.025], ["M9", 419.960, 85.025], ["M9", 463.160, 85.025], ["M9", 517.160, 85.025], ["M9", 9.560, 135.025], ["M9", 20.360, 135.025], ["M9", 63.560, 135.025], ["M9", 117.560, 135.025], ["M9", 160.760, 135.025], ["M9", 171.560, 135.025], ["M9", 214.760, 135.025], ["M9", 257.960, 135.025], ["M9", 268.760, 135.025], ["M9", 311.960, 135.025], ["M9", 322.760, 135.025], ["M9", 365.960, 135.025], ["M9", 409.160, 135.025], ["M9", 419.960, 135.025], ["M9", 463.160, 135.025], ["M9", 517.160, 135.025], ["M9", 9.560, 185.025], ["M9", 20.360, 185.025], ["M9", 63.560, 185.025], ["M9", 117.560, 185.025], ["M9", 160.760, 185.025], ["M9", 171.560, 185.025], ["M9", 214.760, 185.025], ["M9", 257.960, 185.025], ["M9", 268.760, 185.025], ["M9", 311.960, 185.025], ["M9", 322.760, 185.025], ["M9", 365.960, 185.025], ["M9", 409.160, 185.025], ["M9", 419.960, 185.025], ["M9", 463.160, 185.025], ["M9", 517.160, 185.025]]
sources.VSS = [["M9", 36.560, 35.025], ["M9", 47.360, 35.025], ["M9", 90.560, 35.025], ["M9", 133.760, 35.025], ["M9", 144.560, 35.025], ["M9", 187.760, 35.025], ["M9", 241.760, 35.025], ["M9", 284.960, 35.025], ["M9", 295.760, 35.025], ["M9", 338.960, 35.025], ["M9", 382.160, 35.025], ["M9", 392.960, 35.025], ["M9", 436.160, 35.025], ["M9", 446.960, 35.025], ["M9", 490.160, 35.025], ["M9", 533.360, 35.025], ["M9", 544.160, 35.025], ["M9", 36.560, 85.025], ["M9", 47.360, 85.025], ["M9", 90.560, 85.025], ["M9", 133.760, 85.025], ["M9", 144.560, 85.025], ["M9", 187.760, 85.025], ["M9", 241.760, 85.025], ["M9", 284.960, 85.025], ["M9", 295.760, 85.025], ["M9", 338.960, 85.025], ["M9", 382.160, 85.025], ["M9", 392.960, 85.025], ["M9", 436.160, 85.025], ["M9", 446.960, 85.025], ["M9", 490.160, 85.025], ["M9", 533.360, 85.025], ["M9", 544.160, 85.025], ["M9", 36.560, 135.025], ["M9", 47.360, 135.025], ["M9", 90.560, 135.025], ["M9", 133.760, 135.025], ["M9", 144.560, 135.025], ["M9", 187.760, 135.025], ["M9", 241.760, 135.025], ["M9", 284.960, 135.025], ["M9", 295.760, 135.025], ["M9", 338.960, 135.025], ["M9", 382.160, 135.025], ["M9", 392.960, 135.025], ["M9", 436.160, 135.025], ["M9", 446.960, 135.025], ["M9", 490.160, 135.025], ["M9", 533.360, 135.025], ["M9", 544.160, 135.025], ["M9", 36.560, 185.025], ["M9", 47.360, 185.025], ["M9", 90.560, 185.025], ["M9", 133.760, 185.025], ["M9", 144.560, 185.025], ["M9", 187.760, 185.025], ["M9", 241.760, 185.025], ["M9", 284.960, 185.025], ["M9", 295.760, 185.025], ["M9", 338.960, 185.025], ["M9", 382.160, 185.025], ["M9", 392.960, 185.025], ["M9", 436.160, 185.025], ["M9", 446.960, 185.025], ["M9", 490.160, 185.025], ["M9", 533.360, 185.025], ["M9", 544.160, 185.025]]
