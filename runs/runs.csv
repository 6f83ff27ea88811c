run,stage,wns_ns,tns_ns,hold_ns,overflow,drc,area_um2,record
place_a_1,placed,0.478,0.000,0.051,,,3456138,placement_a.rst
place_a_2,detailed placement failed,,,,,,6985768,placement_a.rst
place_a_3,placed,-1.311,-17.307,0.056,,,3464534,placement_a.rst
place_a_scan_en_free,placed,-4.526,-336.998,0.082,,,3462129,placement_a.rst
place_a_4,placed,0.423,0.000,0.052,,,3542447,placement_a.rst
place_a_bands_1,placed,-9.654,-5721.802,0.018,,,3736551,placement_a.rst
place_a_bands_2,placed,-0.442,-5.091,0.056,,,3541719,placement_a.rst
place_a_bands_3,placed,-0.219,-0.503,0.054,,,3565166,placement_a.rst
place_a_bands_4,placed,-0.907,-3.912,0.008,,,3557122,placement_a.rst
place_a_bands_5,placed,-0.392,-0.771,0.005,,,3558648,placement_a.rst
place_a_bands_6,placed,-1.221,-19.648,-0.002,,,3571061,placement_a.rst
