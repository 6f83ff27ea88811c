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
backend_a_1,clock tree (tree builder alone),0.420,0.000,0.101,,,,backend_a.rst
backend_a_2,final (spine lines; clock 4.09 ns),0.742,0.000,0.099,704,0,3476758,backend_a.rst
backend_a_3,final (taps; clock trimmed after routing),1.062,0.000,0.089,0,0,3479868,backend_a.rst
backend_a_4,final (sectors not split by side),0.939,0.000,0.094,0,0,3484521,backend_a.rst
backend_a_5,clock tree,1.420,0.000,0.200,,,3477102,backend_a.rst
backend_a_5,global route,1.228,0.000,0.198,0,,3488814,backend_a.rst
backend_a_5,detailed route,,,,,0,3490461,backend_a.rst
backend_a_5,final,1.092,0.000,0.141,0,0,3490461,backend_a.rst
place_a_5,placed,-2.030,-25.286,0.013,,,3588266,placement_a.rst
place_a_6,placed,-0.208,-0.890,0.012,,,3543125,placement_a.rst
place_a_7,placed,-1.718,-108.915,0.016,,,3560225,placement_a.rst
place_a_8,placed,-2.640,-224.321,0.026,,,3556216,placement_a.rst
place_a_9,placed,-1.169,-41.708,0.009,,,3574354,placement_a.rst
place_a_10,placed,-1.012,-49.885,0.027,,,3574459,placement_a.rst
backend_a_6,global route,0.370,0.000,,0,,,backend_a.rst
backend_a_6,final,0.510,0.000,,0,0,3606036,backend_a.rst
place_a_11,placed,-0.835,-19.640,,,,3603597,placement_a.rst
backend_a_7,global route,0.730,0.000,,0,,,backend_a.rst
backend_a_7,final,0.700,0.000,,0,0,3603597,backend_a.rst
signoff_a_1,sign-off,0.726,0.000,0.111,0,0,3603597,signoff_a.rst
signoff_a_2,sign-off,0.726,0.000,0.111,0,0,3603597,signoff_a.rst
signoff_a_3,sign-off,0.726,0.000,0.111,0,0,3603597,signoff_a.rst
place_b_0,placed,-3.236,-606.269,0.020,,,3643877,area_ab.rst
place_b_1,placed,0.214,0.000,-0.265,,,3574293,area_ab.rst
place_b_3,final,0.410,0.000,,0,25615,3553503,area_ab.rst
place_b_6,final,0.430,0.000,,0,0,3579974,area_ab.rst
place_b_7,final,0.460,0.000,,0,0,3566929,area_ab.rst
backend_a_8,final,0.550,0.000,,0,0,3602829,clock_ab.rst
b,placed,0.125,0.000,0.200,,,3544271,placement_b.rst
b,global route,0.245,0.000,0.185,0,,3567751,backend_b.rst
b,final,0.370,0.000,,0,0,3569026,backend_b.rst
signoff_a_4,sign-off,0.582,0.000,0.058,0,0,3603586,signoff_ab.rst
signoff_b_1,sign-off failed (electrical),0.393,0.000,0.123,0,,3568687,signoff_ab.rst
signoff_b_2,sign-off failed (drc),0.394,0.000,0.123,0,8,3569026,signoff_ab.rst
signoff_b_3,sign-off failed (pending row with nothing under it),0.394,0.000,0.123,0,0,3569026,signoff_ab.rst
signoff_a_5,release sign-off,0.582,0.000,0.058,0,0,3603586,signoff_ab.rst
signoff_b_4,release sign-off,0.394,0.000,0.123,0,0,3569026,signoff_ab.rst
recovery_1_a,global route (flow estimate),0.296,0.000,0.145,,,3571937,recovery_ab.rst
recovery_1_b,global route (flow estimate),0.312,0.000,0.171,,,3561632,recovery_ab.rst
recovery_2_a,global route (flow estimate),0.21,0.000,0.146,,,3561045,recovery_ab.rst
recovery_3_a,final layout (flow estimate at global route),0.119,0.000,0.177,,,3589784,recovery_ab.rst
recovery_3_b,final layout (flow estimate at global route),0.155,0.000,0.134,,,3555406,recovery_ab.rst
recovery_4_a,final layout (flow estimate at global route),0.155,0.000,0.178,,,3549376,recovery_ab.rst
recovery_4_b,final layout (flow estimate at global route),0.2,0.000,0.185,,,3558126,recovery_ab.rst
recovery_5_a,final layout (flow estimate at global route),0.172,0.000,0.158,,,3549635,recovery_ab.rst
recovery_5_b,final layout (flow estimate at global route),0.175,0.000,0.188,,,3543787,recovery_ab.rst
recovery_7_a,partial sign-off,0.118,0.000,0.1,,,3551956,recovery_ab.rst
recovery_7_b,partial sign-off,0.033,0.000,0.045,,,3545984,recovery_ab.rst
recovery_11_a,final layout (flow estimate at global route),0.281,0.000,0.181,,,3566197,recovery_ab.rst
recovery_11_b,final layout (flow estimate at global route),0.245,0.000,0.144,,,3537741,recovery_ab.rst
recovery_12_a,final layout (flow estimate at global route),0.195,0.000,0.151,,,3543858,recovery_ab.rst
recovery_12_b,final layout (flow estimate at global route),0.157,0.000,0.166,,,3536519,recovery_ab.rst
recovery_13_a,final layout (flow estimate at global route),0.188,0.000,0.172,,,3540079,recovery_ab.rst
recovery_13_b,partial sign-off failed (slew and setup),-0.033,-0.033,,,,3532780,recovery_ab.rst
recovery_14_b,final layout (flow estimate at global route),0.14,0.000,0.177,,,3551841,recovery_ab.rst
recovery_16_a,final layout (flow estimate at global route),0.149,0.000,0.161,,,3540439,recovery_ab.rst
recovery_16_b,final layout (flow estimate at global route),0.165,0.000,0.196,,,3554933,recovery_ab.rst
recovery_17_a,partial sign-off failed (slew and antenna),0.088,0.000,0.088,,,3540685,recovery_ab.rst
recovery_17_b,partial sign-off failed (slew),0.112,0.000,0.126,,,3533714,recovery_ab.rst
recovery_19_a,partial sign-off (antenna and slew and slack passed),,,,,,3540927,recovery_ab.rst
recovery_19_b,partial sign-off (antenna and slew and slack passed),,,,,,3533881,recovery_ab.rst
signoff_a11_1,release sign-off,0.150,0.000,0.087,0,0,3540927,signoff_ab.rst
signoff_b11_1,release sign-off,0.113,0.000,0.047,0,0,3533881,signoff_ab.rst
spares_4_a,whole sign-off failed (clock slew),0.151,0.000,0.088,0,0,3544781,spares_ab.rst
spares_4_b,partial sign-off failed (clock slew),0.120,0.000,0.047,0,,3537793,spares_ab.rst
spares_5_a,partial sign-off (--record),0.150,0.000,0.087,0,,3544756,spares_ab.rst
spares_5_b,partial sign-off (--record),0.120,0.000,0.047,0,,3537767,spares_ab.rst
signoff_a12_1,release sign-off,0.150,0.000,0.087,0,0,3544756,signoff_ab.rst
signoff_b12_1,release sign-off,0.120,0.000,0.047,0,0,3537767,signoff_ab.rst
eco_signoff_3,partial sign-off (logic timing layout decks),0.150,0.000,0.087,,0,,eco_rehearsal.rst
signoff_a12_2,release sign-off (1.3 at 2258b3e; views replaced),0.150,,0.087,,0,,atpg_ab.rst
signoff_b12_2,release sign-off (1.3 at 2258b3e; views replaced),0.120,,0.047,,0,,atpg_ab.rst
signoff_a12_3,release sign-off (1.3 at 662e543),0.150,,0.087,,0,,atpg_ab.rst
signoff_b12_3,release sign-off (1.3 at 662e543),0.120,,0.047,,0,,atpg_ab.rst
