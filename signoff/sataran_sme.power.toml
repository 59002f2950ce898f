# Bumps of 16.0 um at a 50.0 um pitch for each rail, as feed points on the M9 straps.
# flow/sataran_sme/pdn.tcl writes this file with the floorplan; do not edit it.
[power]
sources.VDD = [["M9", 9.560, 34.890], ["M9", 20.360, 34.890], ["M9", 63.560, 34.890], ["M9", 106.760, 34.890], ["M9", 117.560, 34.890], ["M9", 160.760, 34.890], ["M9", 171.560, 34.890], ["M9", 214.760, 34.890], ["M9", 257.960, 34.890], ["M9", 268.760, 34.890], ["M9", 311.960, 34.890], ["M9", 365.960, 34.890], ["M9", 409.160, 34.890], ["M9", 419.960, 34.890], ["M9", 463.160, 34.890], ["M9", 506.360, 34.890], ["M9", 517.160, 34.890], ["M9", 9.560, 84.890], ["M9", 20.360, 84.890], ["M9", 63.560, 84.890], ["M9", 106.760, 84.890], ["M9", 117.560, 84.890], ["M9", 160.760, 84.890], ["M9", 171.560, 84.890], ["M9", 214.760, 84.890], ["M9", 257.960, 84.890], ["M9", 268.760, 84.890], ["M9", 311.960, 84.890], ["M9", 365.960, 84.890], ["M9", 409.160, 84.890], ["M9", 419.960, 84.890], ["M9", 463.160, 84.890], ["M9", 506.360, 84.890], ["M9", 517.160, 84.890], ["M9", 9.560, 134.890], ["M9", 20.360, 134.890], ["M9", 63.560, 134.890], ["M9", 106.760, 134.890], ["M9", 117.560, 134.890], ["M9", 160.760, 134.890], ["M9", 171.560, 134.890], ["M9", 214.760, 134.890], ["M9", 257.960, 134.890], ["M9", 268.760, 134.890], ["M9", 311.960, 134.890], ["M9", 365.960, 134.890], ["M9", 409.160, 134.890], ["M9", 419.960, 134.890], ["M9", 463.160, 134.890], ["M9", 506.360, 134.890], ["M9", 517.160, 134.890], ["M9", 9.560, 184.890], ["M9", 20.360, 184.890], ["M9", 63.560, 184.890], ["M9", 106.760, 184.890], ["M9", 117.560, 184.890], ["M9", 160.760, 184.890], ["M9", 171.560, 184.890], ["M9", 214.760, 184.890], ["M9", 257.960, 184.890], ["M9", 268.760, 184.890], ["M9", 311.960, 184.890], ["M9", 365.960, 184.890], ["M9", 409.160, 184.890], ["M9", 419.960, 184.890], ["M9", 463.160, 184.890], ["M9", 506.360, 184.890], ["M9", 517.160, 184.890]]
sources.VSS = [["M9", 36.560, 34.890], ["M9", 90.560, 34.890], ["M9", 133.760, 34.890], ["M9", 144.560, 34.890], ["M9", 187.760, 34.890], ["M9", 241.760, 34.890], ["M9", 284.960, 34.890], ["M9", 295.760, 34.890], ["M9", 338.960, 34.890], ["M9", 382.160, 34.890], ["M9", 392.960, 34.890], ["M9", 436.160, 34.890], ["M9", 446.960, 34.890], ["M9", 490.160, 34.890], ["M9", 533.360, 34.890], ["M9", 544.160, 34.890], ["M9", 36.560, 84.890], ["M9", 90.560, 84.890], ["M9", 133.760, 84.890], ["M9", 144.560, 84.890], ["M9", 187.760, 84.890], ["M9", 241.760, 84.890], ["M9", 284.960, 84.890], ["M9", 295.760, 84.890], ["M9", 338.960, 84.890], ["M9", 382.160, 84.890], ["M9", 392.960, 84.890], ["M9", 436.160, 84.890], ["M9", 446.960, 84.890], ["M9", 490.160, 84.890], ["M9", 533.360, 84.890], ["M9", 544.160, 84.890], ["M9", 36.560, 134.890], ["M9", 90.560, 134.890], ["M9", 133.760, 134.890], ["M9", 144.560, 134.890], ["M9", 187.760, 134.890], ["M9", 241.760, 134.890], ["M9", 284.960, 134.890], ["M9", 295.760, 134.890], ["M9", 338.960, 134.890], ["M9", 382.160, 134.890], ["M9", 392.960, 134.890], ["M9", 436.160, 134.890], ["M9", 446.960, 134.890], ["M9", 490.160, 134.890], ["M9", 533.360, 134.890], ["M9", 544.160, 134.890], ["M9", 36.560, 184.890], ["M9", 90.560, 184.890], ["M9", 133.760, 184.890], ["M9", 144.560, 184.890], ["M9", 187.760, 184.890], ["M9", 241.760, 184.890], ["M9", 284.960, 184.890], ["M9", 295.760, 184.890], ["M9", 338.960, 184.890], ["M9", 382.160, 184.890], ["M9", 392.960, 184.890], ["M9", 436.160, 184.890], ["M9", 446.960, 184.890], ["M9", 490.160, 184.890], ["M9", 533.360, 184.890], ["M9", 544.160, 184.890]]
