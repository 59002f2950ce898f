# Bumps of 16.0 um at a 50.0 um pitch for each rail, as feed points on the M9 straps.
# flow/sataran_sme/pdn.tcl writes this file with the floorplan; do not edit it.
[power]
sources.VDD = [["M9", 20.360, 12.860], ["M9", 74.360, 12.860], ["M9", 117.560, 12.860], ["M9", 128.360, 12.860], ["M9", 171.560, 12.860], ["M9", 214.760, 12.860], ["M9", 225.560, 12.860], ["M9", 268.760, 12.860], ["M9", 279.560, 12.860], ["M9", 322.760, 12.860], ["M9", 365.960, 12.860], ["M9", 376.760, 12.860], ["M9", 419.960, 12.860], ["M9", 473.960, 12.860], ["M9", 517.160, 12.860], ["M9", 527.960, 12.860], ["M9", 20.360, 62.860], ["M9", 74.360, 62.860], ["M9", 117.560, 62.860], ["M9", 128.360, 62.860], ["M9", 171.560, 62.860], ["M9", 214.760, 62.860], ["M9", 225.560, 62.860], ["M9", 268.760, 62.860], ["M9", 279.560, 62.860], ["M9", 322.760, 62.860], ["M9", 365.960, 62.860], ["M9", 376.760, 62.860], ["M9", 419.960, 62.860], ["M9", 473.960, 62.860], ["M9", 517.160, 62.860], ["M9", 527.960, 62.860], ["M9", 20.360, 112.860], ["M9", 74.360, 112.860], ["M9", 117.560, 112.860], ["M9", 128.360, 112.860], ["M9", 171.560, 112.860], ["M9", 214.760, 112.860], ["M9", 225.560, 112.860], ["M9", 268.760, 112.860], ["M9", 279.560, 112.860], ["M9", 322.760, 112.860], ["M9", 365.960, 112.860], ["M9", 376.760, 112.860], ["M9", 419.960, 112.860], ["M9", 473.960, 112.860], ["M9", 517.160, 112.860], ["M9", 527.960, 112.860], ["M9", 20.360, 162.860], ["M9", 74.360, 162.860], ["M9", 117.560, 162.860], ["M9", 128.360, 162.860], ["M9", 171.560, 162.860], ["M9", 214.760, 162.860], ["M9", 225.560, 162.860], ["M9", 268.760, 162.860], ["M9", 279.560, 162.860], ["M9", 322.760, 162.860], ["M9", 365.960, 162.860], ["M9", 376.760, 162.860], ["M9", 419.960, 162.860], ["M9", 473.960, 162.860], ["M9", 517.160, 162.860], ["M9", 527.960, 162.860], ["M9", 20.360, 212.860], ["M9", 74.360, 212.860], ["M9", 117.560, 212.860], ["M9", 128.360, 212.860], ["M9", 171.560, 212.860], ["M9", 214.760, 212.860], ["M9", 225.560, 212.860], ["M9", 268.760, 212.860], ["M9", 279.560, 212.860], ["M9", 322.760, 212.860], ["M9", 365.960, 212.860], ["M9", 376.760, 212.860], ["M9", 419.960, 212.860], ["M9", 473.960, 212.860], ["M9", 517.160, 212.860], ["M9", 527.960, 212.860]]
sources.VSS = [["M9", 47.360, 12.860], ["M9", 90.560, 12.860], ["M9", 101.360, 12.860], ["M9", 144.560, 12.860], ["M9", 155.360, 12.860], ["M9", 198.560, 12.860], ["M9", 241.760, 12.860], ["M9", 252.560, 12.860], ["M9", 295.760, 12.860], ["M9", 349.760, 12.860], ["M9", 392.960, 12.860], ["M9", 403.760, 12.860], ["M9", 446.960, 12.860], ["M9", 490.160, 12.860], ["M9", 500.960, 12.860], ["M9", 544.160, 12.860], ["M9", 554.960, 12.860], ["M9", 47.360, 62.860], ["M9", 90.560, 62.860], ["M9", 101.360, 62.860], ["M9", 144.560, 62.860], ["M9", 155.360, 62.860], ["M9", 198.560, 62.860], ["M9", 241.760, 62.860], ["M9", 252.560, 62.860], ["M9", 295.760, 62.860], ["M9", 349.760, 62.860], ["M9", 392.960, 62.860], ["M9", 403.760, 62.860], ["M9", 446.960, 62.860], ["M9", 490.160, 62.860], ["M9", 500.960, 62.860], ["M9", 544.160, 62.860], ["M9", 554.960, 62.860], ["M9", 47.360, 112.860], ["M9", 90.560, 112.860], ["M9", 101.360, 112.860], ["M9", 144.560, 112.860], ["M9", 155.360, 112.860], ["M9", 198.560, 112.860], ["M9", 241.760, 112.860], ["M9", 252.560, 112.860], ["M9", 295.760, 112.860], ["M9", 349.760, 112.860], ["M9", 392.960, 112.860], ["M9", 403.760, 112.860], ["M9", 446.960, 112.860], ["M9", 490.160, 112.860], ["M9", 500.960, 112.860], ["M9", 544.160, 112.860], ["M9", 554.960, 112.860], ["M9", 47.360, 162.860], ["M9", 90.560, 162.860], ["M9", 101.360, 162.860], ["M9", 144.560, 162.860], ["M9", 155.360, 162.860], ["M9", 198.560, 162.860], ["M9", 241.760, 162.860], ["M9", 252.560, 162.860], ["M9", 295.760, 162.860], ["M9", 349.760, 162.860], ["M9", 392.960, 162.860], ["M9", 403.760, 162.860], ["M9", 446.960, 162.860], ["M9", 490.160, 162.860], ["M9", 500.960, 162.860], ["M9", 544.160, 162.860], ["M9", 554.960, 162.860], ["M9", 47.360, 212.860], ["M9", 90.560, 212.860], ["M9", 101.360, 212.860], ["M9", 144.560, 212.860], ["M9", 155.360, 212.860], ["M9", 198.560, 212.860], ["M9", 241.760, 212.860], ["M9", 252.560, 212.860], ["M9", 295.760, 212.860], ["M9", 349.760, 212.860], ["M9", 392.960, 212.860], ["M9", 403.760, 212.860], ["M9", 446.960, 212.860], ["M9", 490.160, 212.860], ["M9", 500.960, 212.860], ["M9", 544.160, 212.860], ["M9", 554.960, 212.860]]
