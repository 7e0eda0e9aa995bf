run,commit,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2
2026-12-23-eco-test,ea8d786-dirty,eco,34.5,0,16.7,,0,
2026-12-23-route-stock,75b91f3-dirty,final,3.6,0,10.0,770,0,18748
2026-12-23-route-hold5,75b91f3-dirty,grt,11.1,0,5.2,893,,18649
2026-12-23-route-delay,75b91f3-dirty,grt,20.7,0,15.0,509,,18500
2026-12-23-route-delay,75b91f3-dirty,final,2.2,0,8.3,509,0,18500
2026-12-23-route-margin,75b91f3-dirty,cts,46.7,0,15.0,,,18282
2026-12-23-route-margin,75b91f3-dirty,grt,33.6,0,15.2,891,,18619
2026-12-23-route-margin,75b91f3-dirty,final,23.6,0,11.1,891,0,18619
2026-12-23-route-density,75b91f3-dirty,final,21.8,0,10.5,273,0,18632
2026-12-23-cts-leaf,c032ec9-dirty,final,9.1,0,11.7,317,0,18460
2026-12-23-cts,0601a66-dirty,cts,44.0,0,14.9,,,18239
2026-12-23-route,0601a66-dirty,grt,36.9,0,15.0,350,,18479
2026-12-23-route,0601a66-dirty,final,34.3,0,10.7,350,0,18479
2026-12-23-signoff,470f4cd,signoff,25.6,0,11.4,,0,18460
2026-12-23-sram-feed,055501f,final,34.3,0,10.7,,0,18479
2026-12-23-signoff-sram-feed,055501f,signoff,50.3,0,11.5,,0,18479
2026-12-23-refusal-first,0f34e8a,final,10.3,0,10.9,288,0,
2026-12-23-refusal-eco-margin,0f34e8a,eco,34.9,0,16.5,,0,
2026-12-23-refusal-outline,0f34e8a,final,35.3,0,16.2,661,0,
2026-12-23-refusal-frozen,0f34e8a,final,34.2,0,16.6,1600,0,
2026-12-23-port-buffers,04188ba,eco,38.8,0,16.5,,0,
2026-12-23-signoff-port-buffers,04188ba,signoff,51.2,0,15.7,,,
2026-12-23-tree-may-skew-0,04188ba-dirty,eco,38.8,0,16.5,,0,
2026-12-23-tree-fixed-in-repair,04188ba-dirty,eco,38.1,0,16.4,,0,
2026-12-23-trunk-sizing,04188ba-dirty,eco,38.6,0,16.2,,0,
2026-12-23-feed-sizing,bd89029,eco,36.7,0,15.6,1363,0,18930
2026-12-23-release-signoff,09cef2a,signoff,50.1,0,15.5,,0,14489
2026-12-24-release,f2ad02e,signoff,50.1,0,15.5,,0,14489
2026-12-24-release-1.0.1,1dcea7f,signoff,50.1,0,15.5,,0,14489
2026-12-24-layout-1.1-taps,1973b2d-dirty,cts,47.5,0,15.0,,,
2026-12-24-layout-1.1-sram-tree,360ea3d,final,39.9,0,14.2,367,0,
2026-12-24-layout-1.1-frozen,de9bf09,final,47.1,0,13.9,323,0,
2026-12-24-layout-1.1-tree-repair,cb0b932,final,40.7,0,13.6,323,0,13808
2026-12-24-signoff-1.1,a13e24d,signoff,50.1,0,12.9,,0,13670
2026-12-24-release-1.1,52fd282,signoff,50.1,0,12.9,,0,13670
2026-12-25-eco-1.2,fec3a31,signoff,50.0,0,9.4,,0,13670
2026-12-25-release-1.2,fec3a31,signoff,50.0,0,9.4,,0,13670
2026-12-25-release-1.2-signoff,7ce564b,signoff,50.0,0,9.4,,0,13670
2026-12-25-layout-950-L0,6092f8a-dirty,final,7.0,0,13.9,260,0,
2026-12-25-layout-950-L1,6092f8a-dirty,final,13.1,0,14.3,1087,0,
2026-12-25-layout-950-L2,d8c73a8,final,5.5,0,16.4,277,0,13756
2026-12-25-layout-950-L3,a7875bd,final,10.4,0,14.8,238,0,13782
2026-12-25-signoff-950,3849526,signoff,20.2,0,14.7,,0,13635
2026-12-25-signoff-850,3849526,signoff,96.8,0,14.7,,0,13635
2026-12-25-layout-950-L3-clean,6e54414,final,3.3,0,15.0,277,0,13770
2026-12-25-release-1.3-950,6e54414,signoff,14.7,0,14.9,,0,13623
2026-12-25-release-1.3-850,6e54414,signoff,92.6,0,14.9,,0,13623
2026-12-26-layout-1.3.1,3ae557c,final,33.5,0,16.1,323,0,14666
2026-12-26-release-1.3.1-950,1fc286c,signoff,39.7,0,15.7,,0,14666
2026-12-26-release-1.3.2-850,20ea510,signoff,54.7,0,15.7,,0,14666
2026-12-26-release-1.3.2-950,20ea510,signoff,39.7,0,15.7,,0,14666
2026-12-27-layout-1.4-default,85ae351-dirty,final,-11.7,-111.3,16.6,329,0,
2026-12-27-layout-1.4-area20,85ae351-dirty,final,-5.2,-31.0,16.5,367,0,
2026-12-27-layout-1.4-area30,85ae351-dirty,final,5.3,0,16.5,369,0,
2026-12-27-layout-1.4,2969e34,final,0.3,0,16.2,369,0,14362
2026-12-27-release-1.4-950,8b6b4ba,signoff (no verdict),10.6,0,16.0,,0,14362
2026-12-29-signoff-1.4-950,6926f49,signoff,10.6,0,16.0,,0,14362
2026-12-29-signoff-1.4-850,6926f49,signoff,72.6,0,16.0,,0,14362
