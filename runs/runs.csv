run,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
first-synthesis,545f940,sad_tile,synthesis,,,,,,2065.4,13253,H = 8
first-synthesis,545f940,sad_tile,placement,42.0,0,17.2,,,2396,14278,H = 8; ideal clock; SLVT 13.8%
first-synthesis,545f940,mitosis_hdr,synthesis,,,,,,22581.5,40582,tile as black box; H = 8
first-synthesis,545f940,mitosis_hdr,placement,-137.8,-2262.6,17.3,,,58706,,trial tile views from the placed tile; IR 4.8%
