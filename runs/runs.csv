date,run,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,cells_without_buffers
2026-12-20,first-synthesis,dru_bank,synthesis,137.1,0.0,,,,8031.9,10753,10736
2026-12-20,first-synthesis-stage-beats-4,dru_bank,synthesis,172.9,0.0,,,,7838.5,10204,10191
2026-12-20,first-synthesis-stage-beats-5,dru_bank,synthesis,162.5,0.0,,,,7925.4,10470,10453
2026-12-20,first-synthesis-stage-beats-7,dru_bank,synthesis,156.8,0.0,,,,8131.2,11383,11367
2026-12-20,first-synthesis,capstan_dru,synthesis,-46.5,-4493.6,,,,11952.3,48319,48306
2026-12-20,first-synthesis-given-clock,dru_bank,synthesis,-38.0,-1221.4,,,,8036.5,12234,12228
2026-12-20,first-synthesis-given-clock,capstan_dru,synthesis,-47.4,-4482.1,,,,11886.7,48984,48971
2026-12-20,first-placement,dru_bank,placement,94.0,0.0,-9.1,,,,12233,
2026-12-20,first-placement,capstan_dru,placement,37.4,0.0,-9.0,,,,58803,
2026-12-20,first-routes-and-signoff,dru_bank,routing,44.1,0.0,9.7,0,4,,15042,
2026-12-20,first-routes-and-signoff-srams-apart,dru_bank,sign-off,39.6,0.0,11.4,0,0,2770.0,15627,
2026-12-20,first-routes-and-signoff-band-80,capstan_dru,clock tree,18.5,0.0,5.4,,,11862,72536,
2026-12-20,first-routes-and-signoff-band-100,capstan_dru,routing,22.1,0.0,1.6,,8,12092.7,75522,
2026-12-20,first-routes-and-signoff-top,capstan_dru,sign-off,7.3,0.0,4.4,,9,,75522,
2026-12-20,second-pass-top-tree,capstan_dru,clock tree,26.4,0.0,4.0,,,11716.4,70217,
2026-12-20,second-pass-top-route,capstan_dru,routing,24.8,0.0,-1.3,1,0,12214.6,76961,
2026-12-20,second-pass-top-eco,capstan_dru,routing,24.4,0.0,7.4,,0,12315.9,78357,
2026-12-20,second-pass-top-signoff,capstan_dru,sign-off,19.5,0.0,7.3,,0,12315.9,78357,
2026-12-20,second-pass-clean-signoff,capstan_dru,sign-off,19.5,0.0,7.3,,0,12315.9,78357,
2026-12-21,eco-hold-top-eco,capstan_dru,routing,24.7,0.0,9.1,,0,12217.4,76999,
2026-12-21,scan-order-top-first,capstan_dru,routing,-0.7,-0.9,2.9,,,11348.3,65687,
2026-12-21,scan-order-top-first-signoff,capstan_dru,sign-off,-5.4,-47.2,7.2,,,11348.3,65687,
2026-12-21,scan-order-top-alone,capstan_dru,routing,24.8,0.0,5.6,0,0,11327.7,65271,
2026-12-21,scan-order-top-alone-signoff,capstan_dru,sign-off,16.5,0.0,5.8,,,11327.7,65271,
2026-12-21,scan-order-bank,dru_bank,routing,44.9,0.0,10.8,0,0,2648.6,13854,
2026-12-21,scan-order-bank-signoff,dru_bank,sign-off,46.2,0.0,12.0,,,2648.6,13854,
2026-12-21,scan-order-top-tail-fault,capstan_dru,routing,35.2,0.0,0.6,1,0,11244.4,64310,
2026-12-21,scan-order-top-new-bank,capstan_dru,routing,29.5,0.0,8.6,2,0,11267.2,64735,
2026-12-21,scan-order-top-new-bank-signoff,capstan_dru,sign-off,24.3,0.0,5.6,,,11267.2,64735,
2026-12-21,skewed-flow-table-synthesis,capstan_dru,synthesis,,,,,,,46772,
2026-12-21,closure-top-new-rtl,capstan_dru,routing,47.7,0.0,6.8,,,11818.5,71851,
2026-12-21,closure-top-unpadded-hold,capstan_dru,routing,32.1,0.0,8.9,,,11618.2,69282,
2026-12-21,closure-bank-scan-order,dru_bank,routing,43.8,0.0,8.9,0,0,2606.6,13282,
2026-12-21,closure-top-scan-order,capstan_dru,routing,45.0,0.0,9.0,2,0,11101.1,62359,
2026-12-21,closure-bank-scan-order-slack,dru_bank,sign-off,51.6,0.0,8.3,,,2606.6,13282,
2026-12-21,closure-top-scan-order-slack,capstan_dru,sign-off,51.7,0.0,7.3,,,11101.1,62359,
2026-12-21,closure-clean-signoff,dru_bank,sign-off,51.6,0.0,8.3,0,0,2606.6,13282,
2026-12-21,closure-clean-signoff,capstan_dru,sign-off,51.7,0.0,7.3,2,0,11105.0,62359,
2026-12-21,access-wide-straps,capstan_dru,routing,,,,0,56,,,
2026-12-21,access,capstan_dru,routing,,,,0,0,,,
2026-12-21,release-1.0.1-clean-top-route,capstan_dru,routing,50.9,0.0,9.1,2,0,11077.1,61040,
2026-12-21,release-1.0.1-clean-signoff,dru_bank,sign-off,51.6,0.0,8.3,0,0,2606.6,13282,
2026-12-21,release-1.0.1-clean-signoff,capstan_dru,sign-off,54.8,0.0,8.0,2,0,11081.1,61040,
2026-12-21,egress-merge-synthesis,capstan_dru,synthesis,-119.7,-31922.5,,,,46494.3,47824,47720
2026-12-21,square-die-99.9-merge,capstan_dru,routing,42.7,0.0,-10.4,2,0,10983.0,60753,
2026-12-21,square-die-76.14-a,capstan_dru,routing,-100.6,-1046.4,-23.9,2,1068,10938.4,60342,
2026-12-21,square-die-76.14-b,capstan_dru,routing,26.7,0.0,1.2,1,0,10976.1,60349,
2026-12-21,square-die-76.14-b-eco,capstan_dru,eco,26.7,0.0,7.6,1,0,11010.5,60821,
2026-12-21,release-1.1-clean-top-route,capstan_dru,routing,26.7,0.0,7.6,1,0,11010.5,60821,
2026-12-21,release-1.1-clean-signoff,dru_bank,sign-off,51.6,0.0,8.3,0,0,2606.6,13282,
2026-12-21,release-1.1-clean-signoff,capstan_dru,sign-off,33.6,0.0,2.8,1,0,11014.0,60821,
2026-12-21,spare-cells-first,dru_bank,routing,38.6,0.0,7.8,0,0,2658.6,13765,
2026-12-21,spare-cells-first,capstan_dru,routing,32.2,0.0,6.7,1,0,11072.8,61401,
2026-12-21,spare-cells-middle-registers,dru_bank,routing,46.5,0.0,8.1,0,0,2641.8,13670,
2026-12-21,spare-cells-middle-registers,capstan_dru,routing,50.4,0.0,9.1,2,0,11095.1,61674,
2026-12-21,spare-cells-pins-release-1.1,capstan_dru,routing,50.0,0.0,9.0,2,0,11102.0,61668,
2026-12-21,release-1.2-clean-signoff,dru_bank,sign-off,57.9,0.0,7.4,0,0,2641.8,13670,
2026-12-21,release-1.2-clean-signoff,capstan_dru,sign-off,53.4,0.0,5.8,2,0,11102.0,61668,
2026-12-22,eco-route-synthetic,capstan_dru,routing,,,,,0,11102.0,61668,
2026-12-22,release-1.2.1-first-mapping,capstan_dru,sign-off,,,,,,11102.0,61668,
2026-12-22,release-1.2.1-revision-reset,capstan_dru,routing,,,,,0,11102.0,61668,
2026-12-22,release-1.2.1-low-nets,capstan_dru,routing,,,,,3,11102.0,61668,
2026-12-22,release-1.2.1-patch-route,capstan_dru,routing,50.0,0.0,9.0,,0,11102.0,61668,
2026-12-22,release-1.2.1-clean-signoff,dru_bank,sign-off,57.9,0.0,7.4,0,0,2641.8,13670,
2026-12-22,release-1.2.1-clean-signoff,capstan_dru,sign-off,54.9,0.0,5.8,2,0,11102.0,61668,
2026-12-22,release-1.3-timing-first,dru_bank,sign-off,7.1,0.0,-18.2,,,,14035,
2026-12-22,release-1.3-timing-first,capstan_dru,sign-off,3.8,0.0,7.5,,,,63084,
2026-12-22,release-1.3-timing-second,dru_bank,sign-off,27.1,0.0,13.5,,,,13936,
2026-12-22,release-1.3-timing-second,capstan_dru,sign-off,24.6,0.0,3.9,,,,62739,
2026-12-22,release-1.2.1-rebuild,dru_bank,routing,,,,,,2641.8,13670,
2026-12-22,release-1.2.1-rebuild,capstan_dru,routing,,,,,,11102.0,61668,
2026-12-22,release-1.2.1-rebuild-eco-standin,capstan_dru,routing,,,,,0,,,
2026-12-22,release-1.3-clean-signoff,dru_bank,sign-off,44.3,0.0,13.9,,0,2676.58,14178,
2026-12-22,release-1.3-clean-signoff,capstan_dru,sign-off,24.8,0.0,7.9,,0,11317.7,62838,
