run,date,commit,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells
tile-synth-1,2026-12-24,956581c+,bfc_tile,synth,-36.2,-197.0,,,,11845,22374
tile-place-1,2026-12-24,956581c+,bfc_tile,place,-121.4,-369312.9,41.7,,,13182,
tile-synth-2,2026-12-24,90869f6+,bfc_tile,synth,-25.5,-679.6,,,,11893,22500
tile-synth-3,2026-12-24,90869f6+,bfc_tile,synth,-19.5,-551.5,,,,11905,22769
tile-place-2,2026-12-24,90869f6+,bfc_tile,place,-69.9,-376.4,-6.3,,,13120,
tile-place-3,2026-12-24,056e5c0+,bfc_tile,place,-5.8,-5.8,-6.4,11,,13117,25980
tile-place-4,2026-12-24,056e5c0+,bfc_tile,place,-69.9,-376.4,-6.3,16,,13120,26102
slice-synth-1,2026-12-24,056e5c0+,bfc_slice,synth,-20.5,-496.2,,,,5131,31816
tile-place-5,2026-12-24,056e5c0+,bfc_tile,place,-34.5,-34.5,-6.4,16,,13118,25981
tile-place-5-s2,2026-12-24,33772f3+,bfc_tile,place,-21.1,-22.2,-6.5,,,13113,
tile-place-5-s3,2026-12-24,33772f3+,bfc_tile,place,14.0,0.0,-6.5,,,13115,
tile-place-6,2026-12-24,33772f3+,bfc_tile,place,12.7,0.0,-6.1,9,,13113,25932
tile-place-6-s2,2026-12-24,33772f3+,bfc_tile,place,-11.4,-21.0,-6.1,,,13113,
tile-place-6-s3,2026-12-24,33772f3+,bfc_tile,place,14.9,0.0,-6.0,,,13113,
slice-synth-2,2026-12-24,e25b378+,bfc_slice,synth,-699.5,-43094.4,,,,5123,31814
slice-place-1,2026-12-24,e25b378+,bfc_slice,place,-432.6,-515704.9,22.1,20807,,181578,
slice-place-2,2026-12-24,e25b378+,bfc_slice,place,-142.5,-79304.3,22.0,8505,,180974,66603
slice-place-3,2026-12-24,e25b378+,bfc_slice,place,-143.1,-86320.1,22.1,5952,,181012,66447
slice-place-4,2026-12-24,e25b378+,bfc_slice,place,-143.9,-96483.6,22.2,15212,,181022,66826
tile-route-1,2026-12-24,7e9b0e1+,bfc_tile,cts,-4.6,-100.0,-44.7,,,13767,32468
tile-route-2,2026-12-24,7e9b0e1+,bfc_tile,route,-10.9,-70.8,-35.0,31,0,13823,33268
tile-route-3,2026-12-24,7e9b0e1+,bfc_tile,route,1.2,0.0,-37.1,14,0,13622,30980
tile-route-4,2026-12-24,7e9b0e1+,bfc_tile,route,-1.0,-1.7,-37.2,19,0,13815,32949
tile-route-4-eco,2026-12-24,7e9b0e1+,bfc_tile,eco,0.7,0.0,-35.5,19,0,13896,33895
tile-route-5,2026-12-24,7e9b0e1+,bfc_tile,eco,-34.9,-26667.5,-33.6,12,0,13801,33117
slice-place-5,2026-12-24,7e9b0e1,bfc_slice,place,-154.9,-25352.7,22.3,,,183615,
slice-place-6,2026-12-24,7e9b0e1+,bfc_slice,place,-142.5,,,,,183541,
tile-place-7,2026-12-24,7e9b0e1+,bfc_tile,place,-135.1,-9544.6,-6.3,,,,
tile-place-8,2026-12-24,7e9b0e1+,bfc_tile,place,-2.7,-11.3,-6.3,,,,
slice-place-7,2026-12-24,7e9b0e1+,bfc_slice,place,-116.4,-48132.4,21.4,203450,,,
slice-place-8,2026-12-24,7e9b0e1+,bfc_slice,place,-117.0,-7561.0,22.4,,,,
slice-place-9,2026-12-24,7e9b0e1+,bfc_slice,place,-88.4,-4297.1,22.4,,,,
slice-place-10,2026-12-24,7e9b0e1+,bfc_slice,place,-115.8,-26891.2,-1.3,,,,
tile-route-6,2026-12-24,7e9b0e1+,bfc_tile,eco,-28.0,-6539.5,10.0,22,0,,
tile-route-7,2026-12-24,7e9b0e1+,bfc_tile,eco,-9.2,-397.1,24.4,,0,,
tile-route-8,2026-12-24,7e9b0e1+,bfc_tile,eco,-7.9,-45.7,23.1,,0,,
slice-place-11,2026-12-24,7e9b0e1+,bfc_slice,place,-279.9,-67430.9,21.8,,,,
slice-place-12,2026-12-24,7e9b0e1+,bfc_slice,place,-143.1,-28901.6,20.9,,,,
slice-place-13,2026-12-24,7e9b0e1+,bfc_slice,place,-176.1,-8410.0,22.8,,,,
tile-route-9,2026-12-24,7e9b0e1+,bfc_tile,eco,-10.0,-205.2,13.8,,0,,
tile-route-10,2026-12-24,7e9b0e1+,bfc_tile,eco,-2.8,-5.3,21.8,37,0,13793,32706
slice-route-1,2026-12-24,f41f2ea+,bfc_slice,cts,,,,1266,,,
slice-route-2,2026-12-24,f41f2ea+,bfc_slice,cts,,,,42219,,,
slice-route-3,2026-12-24,f038b29+,bfc_slice,cts,,,,57830,,,
tile-route-11,2026-12-24,f038b29+,bfc_tile,eco,-2.7,-4.7,27.9,37,0,13793,32707
slice-route-4,2026-12-24,f038b29+,bfc_slice,cts,,,,5569,,,
tile-route-12,2026-12-24,7f9b6ad+,bfc_tile,eco,-29.4,-409.0,21.9,,0,,
slice-route-5,2026-12-24,7f9b6ad+,bfc_slice,cts,,,,23,,,
slice-route-6,2026-12-24,7f9b6ad+,bfc_slice,route,,,,26,36458,,
slice-route-7,2026-12-24,db18fdd+,bfc_slice,route,,,,26,69369,,
tile-route-14,2026-12-25,14b2e2a,bfc_tile,eco,-4.9,-23.6,28.9,,0,13848,33359
tile-route-15,2026-12-25,14b2e2a+,bfc_tile,eco,-4.4,-19.4,17.9,,0,13871,33537
slice-route-8,2026-12-25,a5442d0+,bfc_slice,route,,,,146,327,,
slice-route-9,2026-12-25,f528a5d,bfc_slice,route,-207.5,-95820.8,-3.9,656,0,197728,213724
slice-route-10,2026-12-25,8932866+,bfc_slice,route,,,,3416,721855,,
slice-route-11,2026-12-25,8932866+,bfc_slice,route,,,,342,1303,,
slice-route-12,2026-12-25,8932866+,bfc_slice,route,-366.1,-164182.7,-14.6,214,0,197995,214513
slice-route-13,2026-12-25,5b435c1+,bfc_slice,route,-77.5,-9111.8,20.6,129,0,191180,153940
slice-route-14,2026-12-25,4e628e7+,bfc_slice,route,-61.2,-4235.6,9.6,,0,,
slice-route-15,2026-12-25,4e628e7+,bfc_slice,route,-78.1,-2972.6,22.3,117,0,190590,155836
slice-route-16,2026-12-25,4e628e7+,bfc_slice,route,-34.7,-1393.6,35.6,,0,,
slice-route-17,2026-12-25,32f2cdf+,bfc_slice,route,-31.0,-763.4,30.5,64,0,191638,151792
slice-route-18,2026-12-25,cef7667,bfc_slice,eco,7.9,0.0,33.7,13,0,190697,148043
slice-route-19,2026-12-25,cb02547,bfc_slice,eco,3.2,0.0,39.2,27,0,191543,158141
slice-cts-21,2026-12-26,be98a78+,bfc_slice,cts,-94.5,-332.4,6.0,,,,
slice-cts-22,2026-12-26,be98a78+,bfc_slice,cts,,,,,,,
slice-route-23,2026-12-26,45a7894,bfc_slice,route,,,,76,1248,,
slice-route-24,2026-12-26,45a7894+,bfc_slice,route,,,,,714,,
slice-route-25,2026-12-27,6d97b68+,bfc_slice,eco,-11.0,-904.2,6.1,62,0,189590,141565
slice-route-26,2026-12-27,22de15f,bfc_slice,eco,2.8,0.0,9.6,34,0,189844,137209
