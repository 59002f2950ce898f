# Bumps of 16.0 um at a 50.0 um pitch for each rail, as feed points on the M9 straps.
# flow/sataran_sme/pdn.tcl writes this file with the floorplan; do not edit it.
[power]
sources.VDD = [["M9", 20.360, 11.645], ["M9", 74.360, 11.645], ["M9", 117.560, 11.645], ["M9", 128.360, 11.645], ["M9", 171.560, 11.645], ["M9", 214.760, 11.645], ["M9", 225.560, 11.645], ["M9", 268.760, 11.645], ["M9", 279.560, 11.645], ["M9", 322.760, 11.645], ["M9", 365.960, 11.645], ["M9", 376.760, 11.645], ["M9", 419.960, 11.645], ["M9", 473.960, 11.645], ["M9", 517.160, 11.645], ["M9", 527.960, 11.645], ["M9", 20.360, 61.645], ["M9", 74.360, 61.645], ["M9", 117.560, 61.645], ["M9", 128.360, 61.645], ["M9", 171.560, 61.645], ["M9", 214.760, 61.645], ["M9", 225.560, 61.645], ["M9", 268.760, 61.645], ["M9", 279.560, 61.645], ["M9", 322.760, 61.645], ["M9", 365.960, 61.645], ["M9", 376.760, 61.645], ["M9", 419.960, 61.645], ["M9", 473.960, 61.645], ["M9", 517.160, 61.645], ["M9", 527.960, 61.645], ["M9", 20.360, 111.645], ["M9", 74.360, 111.645], ["M9", 117.560, 111.645], ["M9", 128.360, 111.645], ["M9", 171.560, 111.645], ["M9", 214.760, 111.645], ["M9", 225.560, 111.645], ["M9", 268.760, 111.645], ["M9", 279.560, 111.645], ["M9", 322.760, 111.645], ["M9", 365.960, 111.645], ["M9", 376.760, 111.645], ["M9", 419.960, 111.645], ["M9", 473.960, 111.645], ["M9", 517.160, 111.645], ["M9", 527.960, 111.645], ["M9", 20.360, 161.645], ["M9", 74.360, 161.645], ["M9", 117.560, 161.645], ["M9", 128.360, 161.645], ["M9", 171.560, 161.645], ["M9", 214.760, 161.645], ["M9", 225.560, 161.645], ["M9", 268.760, 161.645], ["M9", 279.560, 161.645], ["M9", 322.760, 161.645], ["M9", 365.960, 161.645], ["M9", 376.760, 161.645], ["M9", 419.960, 161.645], ["M9", 473.960, 161.645], ["M9", 517.160, 161.645], ["M9", 527.960, 161.645], ["M9", 20.360, 211.645], ["M9", 74.360, 211.645], ["M9", 117.560, 211.645], ["M9", 128.360, 211.645], ["M9", 171.560, 211.645], ["M9", 214.760, 211.645], ["M9", 225.560, 211.645], ["M9", 268.760, 211.645], ["M9", 279.560, 211.645], ["M9", 322.760, 211.645], ["M9", 365.960, 211.645], ["M9", 376.760, 211.645], ["M9", 419.960, 211.645], ["M9", 473.960, 211.645], ["M9", 517.160, 211.645], ["M9", 527.960, 211.645]]
sources.VSS = [["M9", 47.360, 11.645], ["M9", 90.560, 11.645], ["M9", 101.360, 11.645], ["M9", 144.560, 11.645], ["M9", 155.360, 11.645], ["M9", 198.560, 11.645], ["M9", 241.760, 11.645], ["M9", 252.560, 11.645], ["M9", 295.760, 11.645], ["M9", 349.760, 11.645], ["M9", 392.960, 11.645], ["M9", 403.760, 11.645], ["M9", 446.960, 11.645], ["M9", 490.160, 11.645], ["M9", 500.960, 11.645], ["M9", 544.160, 11.645], ["M9", 554.960, 11.645], ["M9", 47.360, 61.645], ["M9", 90.560, 61.645], ["M9", 101.360, 61.645], ["M9", 144.560, 61.645], ["M9", 155.360, 61.645], ["M9", 198.560, 61.645], ["M9", 241.760, 61.645], ["M9", 252.560, 61.645], ["M9", 295.760, 61.645], ["M9", 349.760, 61.645], ["M9", 392.960, 61.645], ["M9", 403.760, 61.645], ["M9", 446.960, 61.645], ["M9", 490.160, 61.645], ["M9", 500.960, 61.645], ["M9", 544.160, 61.645], ["M9", 554.960, 61.645], ["M9", 47.360, 111.645], ["M9", 90.560, 111.645], ["M9", 101.360, 111.645], ["M9", 144.560, 111.645], ["M9", 155.360, 111.645], ["M9", 198.560, 111.645], ["M9", 241.760, 111.645], ["M9", 252.560, 111.645], ["M9", 295.760, 111.645], ["M9", 349.760, 111.645], ["M9", 392.960, 111.645], ["M9", 403.760, 111.645], ["M9", 446.960, 111.645], ["M9", 490.160, 111.645], ["M9", 500.960, 111.645], ["M9", 544.160, 111.645], ["M9", 554.960, 111.645], ["M9", 47.360, 161.645], ["M9", 90.560, 161.645], ["M9", 101.360, 161.645], ["M9", 144.560, 161.645], ["M9", 155.360, 161.645], ["M9", 198.560, 161.645], ["M9", 241.760, 161.645], ["M9", 252.560, 161.645], ["M9", 295.760, 161.645], ["M9", 349.760, 161.645], ["M9", 392.960, 161.645], ["M9", 403.760, 161.645], ["M9", 446.960, 161.645], ["M9", 490.160, 161.645], ["M9", 500.960, 161.645], ["M9", 544.160, 161.645], ["M9", 554.960, 161.645], ["M9", 47.360, 211.645], ["M9", 90.560, 211.645], ["M9", 101.360, 211.645], ["M9", 144.560, 211.645], ["M9", 155.360, 211.645], ["M9", 198.560, 211.645], ["M9", 241.760, 211.645], ["M9", 252.560, 211.645], ["M9", 295.760, 211.645], ["M9", 349.760, 211.645], ["M9", 392.960, 211.645], ["M9", 403.760, 211.645], ["M9", 446.960, 211.645], ["M9", 490.160, 211.645], ["M9", 500.960, 211.645], ["M9", 544.160, 211.645], ["M9", 554.960, 211.645]]
