run,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
001-first-synthesis,synth,-60,,,,,7827
002-synthesis-effort medium,place,-79.9,-11786.8,19.8,0.098,,7669
002-synthesis-effort high,place,-26.2,-1927.5,19.9,0.100,,7459
003-floorplan-repair keep-vt,place,-64.7,-6792.2,10.9,0.099,,7196
003-floorplan-repair buffers-removed,place,-12.9,-12.9,19.0,0.100,,7347
004-placement-dont-use all-flavours,place,-16.3,-82.1,18.8,0.099,,7915
004-placement-dont-use no-slvt,place,-89.5,-20275.0,24.4,0.100,,7585
005-slvt-cap,place,-16.4,-92.9,,,,
006-partition-placed plan-outline,place,-17.3,-66.2,19.0,0.098,,
006-partition-placed derived-outline,place,-13.7,-30.3,18.8,0.099,,8014
007-port-slew top before,place,-113.4,-14339.3,29.6,,,
007-port-slew top after,place,-81.4,-6104.7,25.4,,,
008-both-levels-placed srsf_ru,place,-35.4,-481.0,18.7,0.099,,7588
008-both-levels-placed srsf_top,place,-33.8,-1935.3,26.4,0.094,,9148
009-memory-clocks on-leaf,route,-65.9,-2801.9,-4.1,,0,
009-memory-clocks buffer-at-leaf,route,-64.7,-9592.9,-5.1,,0,
009-memory-clocks buffer-at-pin,route,-68.3,-5098.5,-4.4,,0,
010-partition-routed abutting-banks,route,,,,,6,
010-partition-routed every-end,route,-73.3,-99.7,0.9,,0,
010-partition-routed final,final,-67.5,-67.5,-3.3,2,0,
011-top-routed macro-pins-off-track,grt,,,,,,
011-top-routed channel-8,grt,,,,44439,,
011-top-routed m8-narrow,grt,,,,50086,,
011-top-routed channel-20,grt,,,,26669,,
011-top-routed adjustment-0.1,grt,,,,55332,,
011-top-routed noise-cures-off,grt,-118.3,,-0.3,152,,
011-top-routed partition-pins-off-track,route,,,,,,
011-top-routed macro-backs,route,-79.8,-9470.4,-4.0,,2,
012-ingress-port-path srsf_ru before,final,-42.7,-42.7,9.9,,0,
012-ingress-port-path srsf_ru after,final,8.7,0.0,10.1,,0,8181
012-ingress-port-path srsf_ru signoff,final,-15.4,-40.0,9.9,,0,8181
013-top-channels du-pins-moved,route,,,,2174,2906,
013-top-channels channel-blocked,final,-170.4,,6.4,161,0,
014-level-balance balanced,final,-130.7,,6.6,,0,
014-level-balance port-budgets,final,-42.6,,7.8,,0,
014-level-balance srsf_ru,final,13.3,0.0,9.4,,0,
014-level-balance port-buffer-kept,route,,,,,932,
014-level-balance bus-repeaters,final,-40.9,-975.5,7.6,,0,
015-closure srsf_ru,final,5.7,0.0,10.0,,0,
015-closure srsf_top cfee030,final,5.9,0.0,10.0,10,0,
015-closure srsf_top mesh-5.4,final,2.3,0.0,9.9,242,,
016-signoff srsf_ru,final,5.8,0.0,9.6,,0,8016
016-signoff srsf_top route,route,-21.0,-39.0,14.9,476,,
016-signoff srsf_top,final,2.5,0.0,9.7,476,0,10499
017-release srsf_ru,final,5.8,0.0,9.6,,0,8016
017-release srsf_top,final,2.5,0.0,9.7,476,0,10499
018-clean-671b307 srsf_ru,final,5.8,0.0,9.6,,0,8016
018-clean-671b307 srsf_top,final,2.5,0.0,9.7,242,0,10499
020-lane-energy-gates srsf_ru,final,5.75,0.0,8.9,,0,7957
020-lane-energy-gates srsf_top,final,7.8,0.0,9.9,380,0,10764
021-band-fence 671b307,grt,-18.9,,8.7,242,,
021-band-fence E,grt,-165.3,,-3.0,241,,
021-band-fence G,grt,-38.8,,-9.4,381,,
021-band-fence I,grt,-76.9,,-14.9,1824,,
021-band-fence M,grt,-52.1,,-52.5,518,,
022-release-1.1 srsf_ru,final,5.75,0.0,8.9,,0,7957
022-release-1.1 srsf_top,final,7.8,0.0,9.9,380,0,10764
023-band-macro-floorplan B1,grt,-15.3,,3.2,27,,
023-band-macro-floorplan A1,grt,-20.2,,-4.3,26,,
023-band-macro-floorplan B2,grt,7.4,,9.6,18,,
023-band-macro-floorplan A2,grt,-25.8,,3.3,8,,
023-band-macro-floorplan B3,grt,-57.9,,-5.6,32,,
023-band-macro-floorplan B4,grt,-41.6,,-1.7,25,,
023-band-macro-floorplan B5,grt,-47.8,,3.6,36,,
023-band-macro-floorplan A3,grt,-12.3,,4.7,69,,
023-band-macro-floorplan A4,grt,-34.4,,4.4,57,,
023-band-macro-floorplan A5,grt,-66.9,,2.2,27,,
023-band-macro-floorplan C1,grt,-126.7,,-12.0,3622,,
023-band-macro-floorplan B6,grt,-8.2,,4.7,34,,
023-band-macro-floorplan B8,grt,-9.9,,10.1,78,,
023-band-macro-floorplan B9,grt,-0.9,,5.2,39,,
024-release-1.2 srsf_ru,final,5.9,0.0,8.7,,0,7982
024-release-1.2 srsf_top,final,21.1,0.0,10.3,27,0,9871
025-spare-cells A srsf_top,grt,-22.57,,9.45,23,,
025-spare-cells B srsf_top,grt,-28.23,,9.92,31,,
025-spare-cells C srsf_top,grt,-10.24,,9.74,11,,
025-spare-cells D srsf_top,grt,-3.73,,9.95,8,,
026-release-1.3 srsf_ru,final,6.1,0.0,7.7,,0,8140
026-release-1.3 srsf_top,final,18.9,0.0,8.8,8,0,10123
027-rtl-repairs srsf_ru,final,3.0,0.0,9.5,,0,8004
027-rtl-repairs srsf_top,final,13.1,0.0,9.6,20,0,9988
