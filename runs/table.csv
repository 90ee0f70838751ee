run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,cell_area_um2,macro_area_um2,cells,flops,slvt_share,record
synth-1,dpe_engine,synthesis,-110,,,,,12802,14293,89692,17890,0.220,synthesis-first.rst
synth-1,dpe_top,synthesis,-170,,,,,10783,,54512,25781,,synthesis-first.rst
synth-2,dpe_engine,synthesis,-146,,,,,12818,14293,86671,17890,0.130,synthesis-first.rst
synth-2,dpe_top,synthesis,4,,,,,10759,,54694,25781,0.054,synthesis-first.rst
synth-3,dpe_engine,synthesis,-7,,,,,9449,14293,62328,14452,0.122,placement-first.rst
synth-3,dpe_top,synthesis,1,,,,,10739,,54597,25952,0.067,placement-first.rst
place-1,dpe_engine,placement,-101,,-3,,,,,81788,14452,,placement-first.rst
place-1,dpe_top,placement,-454,,5,,,,,83514,25952,,placement-first.rst
place-2,dpe_top,placement,-242,,5,,,,,85765,25952,,placement-first.rst
synth-4,dpe_engine,synthesis,-68,,,,,9527,14293,63931,14512,0.106,engine-placement-timing.rst
place-3,dpe_engine,placement,6,0,-2,,,,,80361,14452,,engine-placement-timing.rst
place-4,dpe_engine,placement,10,0,3,,,,,82185,14512,,engine-placement-timing.rst
place-5,dpe_engine,placement,-7,-26,3,,,,,81701,14512,,engine-placement-timing.rst
synth-5,dpe_top,synthesis,-97,-9162,,,,10995,,56022,27170,0.035,top-placement-timing.rst
place-6,dpe_top,placement,-160,-14423,9,,,,,86074,27170,,top-placement-timing.rst
place-7,dpe_top,placement,-213,-22918,5,,,,,86643,27173,,top-placement-timing.rst
synth-6,dpe_top,synthesis,-87,-6879,,,,11136,,56742,27605,0.035,top-placement-closing.rst
place-8,dpe_top,placement,-122,-1047,9,,,,,,,,top-placement-closing.rst
place-9,dpe_top,placement,-36,-85,8,,,,,85510,27605,,top-placement-closing.rst
place-10,dpe_top,placement,-73,-3293,5,,,,,85797,27599,,top-placement-closing.rst
route-1,dpe_engine,global route,-21,-759,1,8477,,,,,14512,,engine-route.rst
route-2,dpe_engine,detailed route,-14,-258,,0,13,,,,14512,,engine-route.rst
route-3,dpe_engine,gds,-42,-5000,3,0,0,12069,14601,81092,14512,0.144,engine-route.rst
route-4,dpe_top,gds,3,0,-264,0,0,,,,27173,,top-route.rst
route-5,dpe_top,gds,-14,-49,-28,0,0,17233,,98112,27173,,top-route.rst
route-6,dpe_top,gds,-99,-439,-28,0,0,18217,,110360,27605,,top-route.rst
route-7,dpe_top,gds,-97,-1235,-13,0,0,17347,,98673,27605,,top-route-timing.rst
route-8,dpe_top,gds,-46,-110,12,0,0,17812,,101859,27605,,top-route-timing.rst
route-9,dpe_top,gds,-94,-1072,11,0,0,18054,,105490,27605,,top-route-timing.rst
ci-1600c29,dpe_engine,placement,-22,,1,,,,,,,,engine-placement-timing.rst
ci-1600c29,dpe_top,placement,-29,,9,,,,,,,,top-placement-closing.rst
ci-1600c29,dpe_engine,gds,-41,,3,0,0,,,,,,engine-route.rst
ci-1600c29,dpe_top,gds,-97,,-13,0,0,,,,,,top-route-timing.rst
synth-7,dpe_engine,synthesis,-86,,,,,9528,14293,63879,14527,0.102,engine-rtl-timing.rst
synth-8,dpe_engine,synthesis,-65,,,,,9316,14293,62506,14176,0.167,engine-rtl-timing.rst
synth-9,dpe_engine,synthesis,-39,,,,,9576,14293,64356,14599,0.143,engine-rtl-timing.rst
synth-10,dpe_engine,synthesis,3,,,,,9581,14293,64457,14599,0.128,engine-rtl-timing.rst
place-11,dpe_engine,placement,29,0,4,,,,,81449,14599,,engine-rtl-timing.rst
route-10,dpe_engine,gds,1,,9,0,0,,,,,,rtl-freeze.rst
route-10,dpe_top,gds,-9,,9,0,0,,,,,,rtl-freeze.rst
route-11,dpe_top,gds,-54,,12,,0,,,,,,top-route-repair.rst
route-12,dpe_top,gds,10,0,12,,0,,,,,,top-route-repair.rst
route-13,dpe_engine,detailed route,,,,,66,,,,,,power-grid.rst
route-14,dpe_engine,detailed route,,,,,66,,,,,,power-grid.rst
route-15,dpe_engine,gds,-4,-9,11,21,0,,,,,,power-grid.rst
route-16,dpe_engine,signoff,2,0,10,,0,11961,14601,79748,14599,0.139,signoff-whole.rst
route-16,dpe_top,signoff,-7,-13,16,,484385,17938,,104920,27611,0.181,signoff-whole.rst
route-17,dpe_engine,route repair,-55,-175,15,,,,,,,,engine-slew.rst
route-18,dpe_top,signoff,-29,,,,,,,,,,top-clock-trunk.rst
route-19,dpe_top,signoff,5,,-46,,,,,,,,top-clock-trunk.rst
route-20,dpe_top,signoff,17,,16,,,,,,,,top-clock-trunk.rst
route-21,dpe_engine,signoff,2,0,10,,0,11961,14601,79748,14599,0.139,signoff-whole.rst
route-21,dpe_top,signoff,17,0,16,,15143,17669,,100060,,0.171,signoff-whole.rst
closure-base,dpe_engine,route,-3.5,,10.5,0,,,,,,,engine-closure.rst
closure-a2,dpe_engine,route,-4.4,,10.6,0,,,,,,,engine-closure.rst
closure-a3,dpe_engine,signoff,16.5,,9.3,0,,,,,,,engine-closure.rst
closure-a4,dpe_engine,signoff,8.8,,5.7,0,,,,,,,engine-closure.rst
closure-a5,dpe_engine,signoff,12.4,,8.9,0,,,,,,,engine-closure.rst
closure-a6,dpe_engine,signoff,12.7,,10.2,0,,,,,,,engine-closure.rst
closure-a4,dpe_top,route,-13.3,,10.6,0,,,,,,,top-closure.rst
closure-a6,dpe_top,signoff,-119.8,,,0,,,,,,,top-closure.rst
closure-61111ac,dpe_engine,route,-6.3,,8.6,0,,,,,,,repeatability.rst
route-22,dpe_engine,signoff,13,0,10,0,0,11800,14601,77667,14599,0.108,signoff-whole.rst
route-22,dpe_top,signoff,-118,,12,0,46,16817,,94713,,0.126,signoff-whole.rst
eco-b0-3bb564b,dpe_engine,signoff,-1.4,,5.0,,,,,,,,eco-b0.rst
eco-b0-3bb564b,dpe_top,signoff,2.5,,9.7,,,,,,,,eco-b0.rst
route-23,dpe_engine,signoff,25,0,10,0,0,11733,14601,76960,14599,0.112,signoff-whole.rst
route-23,dpe_top,signoff,8,0,-15,0,0,16597,,90794,,0.130,signoff-whole.rst
eco-b0-1e99b3c,dpe_engine,signoff,8.5,,5.1,,,,,,,,signoff-whole.rst
eco-b0-1e99b3c,dpe_top,signoff,8.7,,-3.8,,0,,,,,,signoff-whole.rst
route-24,dpe_engine,signoff,6.2,0,10.3,0,0,11900,14601,79078,14599,0.118,signoff-whole.rst
route-24,dpe_top,signoff,-14.9,-19.2,12.3,0,0,17288,,92666,,0.109,signoff-whole.rst
eco-b0-af27689,dpe_engine,signoff,1.7,,5.3,,0,11914,,,,,signoff-whole.rst
route-25,dpe_engine,signoff,6.2,0,10.3,0,0,11900,14601,79078,14599,0.118,signoff-whole.rst
route-25,dpe_top,signoff,17.3,0,12.3,0,0,17374,,93336,,0.120,signoff-whole.rst
route-repair-df22c1d,dpe_top,route repair trial,14.1,0,12.3,0,0,,,,,,top-closure.rst
route-26,dpe_top,signoff partial,12.8,0,12.3,0,,,,,,,signoff-whole.rst
eco-b0-ce4155e,dpe_engine,signoff,10.0,,5.3,,0,11911,,79197,,,signoff-whole.rst
eco-b0-ce4155e,dpe_top,signoff,16.0,,7.3,,0,17377,,93478,,,signoff-whole.rst
eco-trial-1,dpe_engine,B0 ECO trial one round and wide rule,10.0,,5.3,,0,,,,,,eco-b0.rst
eco-trial-2,dpe_engine,B0 ECO trial wide rule and routed repair 3 rounds,20.0,,5.3,,0,,,,,,eco-b0.rst
eco-trial-3,dpe_engine,B0 ECO trial routed repair 4 rounds,20.0,,5.3,,0,,,,,,eco-b0.rst
eco-trial-4,dpe_engine,B0 ECO trial routed repair more rounds,20.0,,5.3,,0,,,,,,eco-b0.rst
eco-trial-5,dpe_engine,B0 ECO trial routed repair more rounds 8 threads,20.0,,5.3,,0,,,,,,eco-b0.rst
eco-trial-5,dpe_top,B0 ECO trial routed repair more rounds 8 threads,20.3,,7.3,,0,,,,,,eco-b0.rst
route-26,dpe_engine,signoff,6.2,0,10.3,0,0,11900,14601,79078,14599,0.118,signoff-whole.rst
route-26,dpe_top,signoff,12.8,0,12.3,0,0,17369,,93275,,0.120,signoff-whole.rst
flat-sta-9637512,dpe_top,flat timing in sta,6.2,0,22.2,,,,,,,,flat-timing.rst
eco-b0-9637512,dpe_engine,signoff,20.0,,5.3,,0,11914,,79217,,,signoff-whole.rst
eco-b0-9637512,dpe_top,signoff,10.6,,7.3,,0,17386,,93747,,,signoff-whole.rst
flat-mean-9637512,dpe_top,flat timing with ports from the mean,5.2,0,10.3,,,,,,,,flat-timing.rst
flat-mean-b0-9637512,dpe_top,flat timing of B0 with ports from the mean,19.9,0,5.3,,,,,,,,flat-timing.rst
place-reset-1,dpe_top,placement,-331.6,,,,,,,,,,reset-register-domain.rst
place-reset-2,dpe_top,placement,-140.5,-12913,5.4,,,,,88743,,,reset-register-domain.rst
place-reset-3,dpe_top,placement,0.7,,3.7,,,,,87386,,,reset-register-domain.rst
route-reset-3,dpe_top,tree step on placed engine views,,,,,,,,,,,reset-register-domain.rst
route-reset-4,dpe_top,tree step,-92.4,-1728,11.8,,,,,,,,reset-register-domain.rst
route-reset-5,dpe_top,routed with route repair,19.7,0,12.2,0,0,,,268638,,,reset-register-domain.rst
signoff-3200fb2,dpe_engine,signoff,6.2,0,10.3,,0,11900,14601,79078,14599,0.118,reset-register-domain.rst
signoff-3200fb2,dpe_top,signoff,19.7,0,12.2,,0,16846,,90953,,0.118,reset-register-domain.rst
eco-b0-679e01e,dpe_top,signoff partial,20.1,,7.2,,,,,,,,reset-register-domain.rst
flat-mean-3200fb2,dpe_top,flat timing with ports from the mean,5.2,0,10.3,,,,,,,,reset-register-domain.rst
flat-mean-b0-679e01e,dpe_top,flat timing of B0 with ports from the mean,19.9,0,5.3,,,,,,,,reset-register-domain.rst
ci-679e01e,dpe_top,placement,-49.4,-663,4.0,,,,,86889,,,reset-register-domain.rst
ci-2dbe1e5,dpe_top,placement,-26.9,-27,4.8,,,,,86776,,,ci-placed-slack-exceptions.rst
final-2dbe1e5,dpe_top,route,9.5,0,12.0,,0,17009,,91258,,0.173,ci-placed-slack-exceptions.rst
flat-mean-2dbe1e5,dpe_top,flat timing with ports from the mean,5.2,0,10.3,,,,,,,,ci-placed-slack-exceptions.rst
final-0aedbd2,dpe_top,route,1.7,0,12.0,,0,16945,,90685,,0.168,top-clock-balance.rst
signoff-0aedbd2,dpe_top,signoff,0.6,,12.0,,0,16945,,,,,top-clock-balance.rst
flat-mean-0aedbd2,dpe_top,flat timing with ports from the mean,5.2,0,10.3,,,,,,,,top-clock-balance.rst
eco-b0-0aedbd2,dpe_engine,signoff,20.0,,5.3,,0,11914,,,,,top-clock-balance.rst
eco-b0-0aedbd2,dpe_top,route,3.7,,7.0,,0,,,,,,top-clock-balance.rst
flat-mean-b0-0aedbd2,dpe_top,flat timing of B0 with ports from the mean,6.8,0,5.3,,,,,,,,top-clock-balance.rst
signoff-b0-0aedbd2,dpe_top,signoff,3.7,,7.0,,0,16953,,,,,top-clock-balance.rst
signoff-0aedbd2,dpe_engine,signoff,6.2,,10.3,,0,11900,,,,,top-clock-balance.rst
