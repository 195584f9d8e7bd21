# Checksums of release 1.1's hand-off, copied by make eco-start-sums from its SHA256SUMS files; do not edit.
5c5e13ab674012c63abf46a1d5658a1c0b560da11330fcc3e69989c0e84e93be  base/dmp_exchange.gds
a71e9d5bde96c528b410e02f55da0dfc8f6816b4e3c9bd53ee0a40559f0f5d12  base/dmp_exchange.v
c0e2913f4d3e0cf8a2ee0b38256e8e1e78517a698a5dbf2296e43512a2f6f4be  base/dmp_lane.gds
0d92ca482909ed6f6f73fe9b172c7747df0fe440b1f9817ff4d2830413fb19a7  base/dmp_lane.v
19509a017ce030b121b08e054fc2f7724401cc65a045eaa3811a14d3f5f3f712  base/dmp_slice.gds
3191ffc46a7aa9662549c50d2f8eecfe5badf677fcfaff4e4281fe46d5fecc4d  base/dmp_slice.v
fcfd6c4e1897f43d8800994b72697ff1358cac5feba40ac7b79de186157bda7e  base/exchange.func.sdc
e76ed8e0620e58b3a3cc7f3f08d6775cab39c859b20ba99e1fd332d77dcdc118  base/exchange.lef
d76d480602db450f1e1b4aa7f162bfcb34492cf48254ceb23ceda1535192c938  base/exchange.shift.sdc
ebb61c0d70fed446ea4f648a7719670ee30c15c29193477e4f9a3bff1d6db12f  base/exchange.spef
902c2a75af67f97ebda9590216975ca7b9275acdd6aab09a37d4fd34aaf0eb33  base/exchange_ff.lib
8b04db42cfa5b628294394e4afe4f1089ff501b63b516f31b33f19ab22e67ca0  base/exchange_ff_clock.txt
da098122672c58f00ecd1ea31eac216ab85b87f644029b753609f8c7546bc487  base/exchange_ss.lib
84481d1589c597612bff6737cae0ad7569eb9e9982cc119fdcb9b08ece7115b0  base/exchange_ss_clock.txt
317dddc6f5e87178081ab7feea5a70282d3340e86d44437105faf4626499bd9c  base/exchange_tt.lib
14d026db3bf1e3e03d3ca8d32677bba06977c79aa03470bfd6d50db9e0fe4cc0  base/exchange_tt_clock.txt
bea26a72ea3d0aa55a30f0808c0662c4b606f0a0e8133c8ed8b19ff5e4a9ec56  base/lane.func.sdc
514b8bf26fa3b62a4c9fee43e06837266686ba766768e62c91b60851808dd90a  base/lane.lef
a74ceee99d34f572cdf6fa9f463cf28caaedfd4e63c1f0de898e54bc8a04e5c3  base/lane.shift.sdc
9262e1011c47541a343c8dada93ebf7f1a5ca7c378441b0eba4c40e6f3d359ea  base/lane.spef
423b533597bd002963bb9f7b8dbd3df1f2694824786ddbd2e9df3e7ff5b7d210  base/lane_ff.lib
994a79f1925f2be6db2f14aac5ee3393424317bbe0b4e424e7039f64f8de9bdf  base/lane_ff_clock.txt
8adf18f96a67a676295f301a07b28da719f8bca553389efc50de0202fd4af01a  base/lane_ss.lib
03b448dcb531744e97f9324799bd8dec22f379dd505b848f2094c8b3849dbbef  base/lane_ss_clock.txt
b878da84a9c6383010d7bfa5d4d701c02d3ecdae6ca9457b91f508b9efef3fcc  base/lane_tt.lib
0a6204b17770d1986b2ae2adeba1f9f18820094b383a0037e52eaaef13484ac7  base/lane_tt_clock.txt
eb471276abb7f26f310ce4fa1dbfce3aa5fc15e2d90ebc5557237af151d5fdab  base/reports/exchange/VDD.log
ef0df922068f198baf89df8ee888df58ca4f9a0e588258c482e76b5d661ff97c  base/reports/exchange/VSS.log
6d22cc01f11120e236342d18c6e1697bee92588a867d7c29296b7a61616e1aac  base/reports/exchange/func_FF_hold.rpt
37257f84237020df93dd6ec929ad2f2e4c47972f49b93e0a8e619f87114b67c9  base/reports/exchange/func_FF_setup.rpt
ae433f2f356c98f00dd9419eb0f6e17ea81c7b8f7b0b903449593ed0e6491127  base/reports/exchange/func_SS_hold.rpt
bc9a2b25fb92ba8b5a9014e54102fca4c07566a9c47786f4a197879cb7183d42  base/reports/exchange/func_SS_setup.rpt
a073292df6187f508617253bd0d7c1bd6c79b577cef7055d7e3d1a51cb785483  base/reports/exchange/func_TT_hold.rpt
59affa8da07ddcfa962a2bf2524443007b36de75490577bd3f1f1d2f660de4e9  base/reports/exchange/func_TT_setup.rpt
b33c7f5e935bfbb5d19e01be001463571a310dd2bca36a501bf98342ac24e95f  base/reports/exchange/report.json
6d22cc01f11120e236342d18c6e1697bee92588a867d7c29296b7a61616e1aac  base/reports/exchange/shift_FF_hold.rpt
18246933919524ea79dd067bf086e773069bcc6cda2d74bad275d67d91957700  base/reports/exchange/shift_FF_setup.rpt
ae433f2f356c98f00dd9419eb0f6e17ea81c7b8f7b0b903449593ed0e6491127  base/reports/exchange/shift_SS_hold.rpt
d49e051fce39f566cc70140560b2c02d3353a67e0f9c2d2d06ec00926020e0e3  base/reports/exchange/shift_SS_setup.rpt
a073292df6187f508617253bd0d7c1bd6c79b577cef7055d7e3d1a51cb785483  base/reports/exchange/shift_TT_hold.rpt
ea6a6631bcc78401400893a4f69fe6736362681896f8b710eb260d760b716016  base/reports/exchange/shift_TT_setup.rpt
b946e4a8ebeff3f1d613214bba14f144fd6abbd02017f93a92aca664c432be46  base/reports/lane/VDD.log
b85a892eb7b3b3ed72156e3153a53560aee2a1d9a87cbac8e5c6e8976c1dd770  base/reports/lane/VSS.log
8e7e87c8ac020692e4da71fa0f3befbbb56289253922690dd67294a565e53ccc  base/reports/lane/func_FF_hold.rpt
a07920480e66ca8736d0d4e86ec84fd3bbd026af7950115fb8ce799be59a1db4  base/reports/lane/func_FF_setup.rpt
e7be0ac204d1a853dc555198ae78292ce98ae778fa0edad792a9af7001f87774  base/reports/lane/func_SS_hold.rpt
318c37f17500bce6182009f165c4cd414926b41e0bf8bd6ecd0c58d6dfa409b5  base/reports/lane/func_SS_setup.rpt
7555f728bf11adbec7071c129a749dfdbddb8da6775e56b06f77c6b7212a17ff  base/reports/lane/func_TT_hold.rpt
7df14982d9c9f270a1469ab7b5372889352f78d409552e6a6cf3f6367f36f804  base/reports/lane/func_TT_setup.rpt
666a546e13dbb78f09fab63dd37afea5a5951e98fb6e02676e119ca120136301  base/reports/lane/report.json
8e7e87c8ac020692e4da71fa0f3befbbb56289253922690dd67294a565e53ccc  base/reports/lane/shift_FF_hold.rpt
ccb68482cf09ffd3fa9cea986e03af07827f81807598641209e7e6f8c7f11d63  base/reports/lane/shift_FF_setup.rpt
e7be0ac204d1a853dc555198ae78292ce98ae778fa0edad792a9af7001f87774  base/reports/lane/shift_SS_hold.rpt
c6eccb7c2dcfb62ebddd64eb8c3ab870670b31ba5da72c5bb27d30031f987eae  base/reports/lane/shift_SS_setup.rpt
7555f728bf11adbec7071c129a749dfdbddb8da6775e56b06f77c6b7212a17ff  base/reports/lane/shift_TT_hold.rpt
43d1076abc9d8ffe8b57ac5c8772c0be00b59a6d355cd5746dadd1563c78228f  base/reports/lane/shift_TT_setup.rpt
879160fac3853181716d9f592e8530ea6b58374fb02bf714a8b75c44f983c130  base/reports/runs.csv
190ee46985078aaa5dc1d938869fab83b7e9b747d29049c17d358a89957a2f94  base/reports/signoff.csv
d58a6cc0c0a802d87f8bb3ddcaa7d4bd9eae2a088f70e44e0938cefb64048c16  base/reports/slice-base/VDD.log
d0b51bb675c7bb0f23f0f75ac8ea03f951fa5d985af814731938c32092ddc364  base/reports/slice-base/VSS.log
53ade44a2d53976bc3b198f66d44065c48c277fddfa4fff68c792be8e452f2e6  base/reports/slice-base/func_FF_hold.rpt
91d03623d3c03333fb2aabda8ab1c1aafa341d48da7b73dbf6332af41d2fd74a  base/reports/slice-base/func_FF_setup.rpt
0d07079bbb9f3c6f4a11bf54c746555a8e33603c23da600ef66e957379ed5b19  base/reports/slice-base/func_SS_hold.rpt
08524a87d2c111043a30a8cd98592b83af6fca0a77e81673c2d7e549b5bb5698  base/reports/slice-base/func_SS_setup.rpt
bc9cf8ebe2078cd80678b64c534f65814c851f8bce8fbd2d0d917f4f1b2c5389  base/reports/slice-base/func_TT_hold.rpt
00677616a552ebad2ab69a818dfa5f379a956193d189e295af256d838188db9f  base/reports/slice-base/func_TT_setup.rpt
94a732ded5813534f712d05a0a4b86f49bd902e1d4a7786c495f571ea8345613  base/reports/slice-base/report.json
0658e8c1d30abc728905fd9ad61d21edd73a0a1b92a85b283b484e2c6c19a73c  base/reports/slice-base/shift_FF_hold.rpt
6611fc6a3ffb53a45b554b47c4808815500430e63d30f6e9678d53b8da6a3291  base/reports/slice-base/shift_FF_setup.rpt
01ca3c1934fde8b081e9f89b014f628ae5b93c5ce3fc0abe76f6636fe4f4458a  base/reports/slice-base/shift_SS_hold.rpt
fa88c21b0eb24f3577fe6157b2abed41cbb13233f12dc90d01400ada1aecf330  base/reports/slice-base/shift_SS_setup.rpt
b1c5bc4999d1a314cf65ea032bff4c39c6927c8d6f6562dd958026e29bf13204  base/reports/slice-base/shift_TT_hold.rpt
d96e2340ef8217ac130fc5814e677cbd26fa62042069f1fc1d8d0d92e225540a  base/reports/slice-base/shift_TT_setup.rpt
5240e798ac5386223ccd5d403fb667e0762fd0208f35c001b2c749383e87fd58  base/slice.func.sdc
f2ecbf9c6fb221bfca3bc55623d635ac061904f31c6e12bd7eb5cce2fe197284  base/slice.lef
bab48b3b7329de20cead3a5220077ce9c1bc1cc8e28719675ef7807297c7f6e2  base/slice.shift.sdc
686028ea5fc92814577d9dadf7f9f26f5ab0a46deff7a97d6238cfe0989c6b04  base/slice.spef
e048e737d8f081572ee0294d456994bb159bc5b5161f649499b99c617085cfc6  base/slice_ff.lib
3933f48a89ffae022e3dc2db6188115a224e1b19f6a88a0c49c59c9f45346370  base/slice_ff_clock.txt
e09b682c0f72a6929754adad8e289613deeeb3930fc055069ac64969e212301c  base/slice_ss.lib
f5f4015a6a83acecac36115c7d22cffb25a956eb3fa2af4be759ae418799808f  base/slice_ss_clock.txt
0b8927d7929cf43ca9792f21e17c0b4619a6e9a6e6a4f57fb591dce43968255b  base/slice_tt.lib
1ea7d2fea07fdc61790fbd93c4cdd647a2051657ce6a33d15f2b913af67204ae  base/slice_tt_clock.txt
5c5e13ab674012c63abf46a1d5658a1c0b560da11330fcc3e69989c0e84e93be  reduced/dmp_exchange.gds
a71e9d5bde96c528b410e02f55da0dfc8f6816b4e3c9bd53ee0a40559f0f5d12  reduced/dmp_exchange.v
c0e2913f4d3e0cf8a2ee0b38256e8e1e78517a698a5dbf2296e43512a2f6f4be  reduced/dmp_lane.gds
0d92ca482909ed6f6f73fe9b172c7747df0fe440b1f9817ff4d2830413fb19a7  reduced/dmp_lane.v
4244f50b3752708d10746cb62868febf45c964ff1fd8ded2690c8e8cd22d4c2f  reduced/dmp_slice.gds
ae9267aa30803ab40945fd56f5f024e923d5ca5e0cf713bae3f033c49a5c9b05  reduced/dmp_slice.v
fcfd6c4e1897f43d8800994b72697ff1358cac5feba40ac7b79de186157bda7e  reduced/exchange.func.sdc
e76ed8e0620e58b3a3cc7f3f08d6775cab39c859b20ba99e1fd332d77dcdc118  reduced/exchange.lef
d76d480602db450f1e1b4aa7f162bfcb34492cf48254ceb23ceda1535192c938  reduced/exchange.shift.sdc
ebb61c0d70fed446ea4f648a7719670ee30c15c29193477e4f9a3bff1d6db12f  reduced/exchange.spef
902c2a75af67f97ebda9590216975ca7b9275acdd6aab09a37d4fd34aaf0eb33  reduced/exchange_ff.lib
8b04db42cfa5b628294394e4afe4f1089ff501b63b516f31b33f19ab22e67ca0  reduced/exchange_ff_clock.txt
da098122672c58f00ecd1ea31eac216ab85b87f644029b753609f8c7546bc487  reduced/exchange_ss.lib
84481d1589c597612bff6737cae0ad7569eb9e9982cc119fdcb9b08ece7115b0  reduced/exchange_ss_clock.txt
317dddc6f5e87178081ab7feea5a70282d3340e86d44437105faf4626499bd9c  reduced/exchange_tt.lib
14d026db3bf1e3e03d3ca8d32677bba06977c79aa03470bfd6d50db9e0fe4cc0  reduced/exchange_tt_clock.txt
bea26a72ea3d0aa55a30f0808c0662c4b606f0a0e8133c8ed8b19ff5e4a9ec56  reduced/lane.func.sdc
514b8bf26fa3b62a4c9fee43e06837266686ba766768e62c91b60851808dd90a  reduced/lane.lef
a74ceee99d34f572cdf6fa9f463cf28caaedfd4e63c1f0de898e54bc8a04e5c3  reduced/lane.shift.sdc
9262e1011c47541a343c8dada93ebf7f1a5ca7c378441b0eba4c40e6f3d359ea  reduced/lane.spef
423b533597bd002963bb9f7b8dbd3df1f2694824786ddbd2e9df3e7ff5b7d210  reduced/lane_ff.lib
994a79f1925f2be6db2f14aac5ee3393424317bbe0b4e424e7039f64f8de9bdf  reduced/lane_ff_clock.txt
8adf18f96a67a676295f301a07b28da719f8bca553389efc50de0202fd4af01a  reduced/lane_ss.lib
03b448dcb531744e97f9324799bd8dec22f379dd505b848f2094c8b3849dbbef  reduced/lane_ss_clock.txt
b878da84a9c6383010d7bfa5d4d701c02d3ecdae6ca9457b91f508b9efef3fcc  reduced/lane_tt.lib
0a6204b17770d1986b2ae2adeba1f9f18820094b383a0037e52eaaef13484ac7  reduced/lane_tt_clock.txt
eb471276abb7f26f310ce4fa1dbfce3aa5fc15e2d90ebc5557237af151d5fdab  reduced/reports/exchange/VDD.log
ef0df922068f198baf89df8ee888df58ca4f9a0e588258c482e76b5d661ff97c  reduced/reports/exchange/VSS.log
6d22cc01f11120e236342d18c6e1697bee92588a867d7c29296b7a61616e1aac  reduced/reports/exchange/func_FF_hold.rpt
37257f84237020df93dd6ec929ad2f2e4c47972f49b93e0a8e619f87114b67c9  reduced/reports/exchange/func_FF_setup.rpt
ae433f2f356c98f00dd9419eb0f6e17ea81c7b8f7b0b903449593ed0e6491127  reduced/reports/exchange/func_SS_hold.rpt
bc9a2b25fb92ba8b5a9014e54102fca4c07566a9c47786f4a197879cb7183d42  reduced/reports/exchange/func_SS_setup.rpt
a073292df6187f508617253bd0d7c1bd6c79b577cef7055d7e3d1a51cb785483  reduced/reports/exchange/func_TT_hold.rpt
59affa8da07ddcfa962a2bf2524443007b36de75490577bd3f1f1d2f660de4e9  reduced/reports/exchange/func_TT_setup.rpt
b33c7f5e935bfbb5d19e01be001463571a310dd2bca36a501bf98342ac24e95f  reduced/reports/exchange/report.json
6d22cc01f11120e236342d18c6e1697bee92588a867d7c29296b7a61616e1aac  reduced/reports/exchange/shift_FF_hold.rpt
18246933919524ea79dd067bf086e773069bcc6cda2d74bad275d67d91957700  reduced/reports/exchange/shift_FF_setup.rpt
ae433f2f356c98f00dd9419eb0f6e17ea81c7b8f7b0b903449593ed0e6491127  reduced/reports/exchange/shift_SS_hold.rpt
d49e051fce39f566cc70140560b2c02d3353a67e0f9c2d2d06ec00926020e0e3  reduced/reports/exchange/shift_SS_setup.rpt
a073292df6187f508617253bd0d7c1bd6c79b577cef7055d7e3d1a51cb785483  reduced/reports/exchange/shift_TT_hold.rpt
ea6a6631bcc78401400893a4f69fe6736362681896f8b710eb260d760b716016  reduced/reports/exchange/shift_TT_setup.rpt
b946e4a8ebeff3f1d613214bba14f144fd6abbd02017f93a92aca664c432be46  reduced/reports/lane/VDD.log
b85a892eb7b3b3ed72156e3153a53560aee2a1d9a87cbac8e5c6e8976c1dd770  reduced/reports/lane/VSS.log
8e7e87c8ac020692e4da71fa0f3befbbb56289253922690dd67294a565e53ccc  reduced/reports/lane/func_FF_hold.rpt
a07920480e66ca8736d0d4e86ec84fd3bbd026af7950115fb8ce799be59a1db4  reduced/reports/lane/func_FF_setup.rpt
e7be0ac204d1a853dc555198ae78292ce98ae778fa0edad792a9af7001f87774  reduced/reports/lane/func_SS_hold.rpt
318c37f17500bce6182009f165c4cd414926b41e0bf8bd6ecd0c58d6dfa409b5  reduced/reports/lane/func_SS_setup.rpt
7555f728bf11adbec7071c129a749dfdbddb8da6775e56b06f77c6b7212a17ff  reduced/reports/lane/func_TT_hold.rpt
7df14982d9c9f270a1469ab7b5372889352f78d409552e6a6cf3f6367f36f804  reduced/reports/lane/func_TT_setup.rpt
666a546e13dbb78f09fab63dd37afea5a5951e98fb6e02676e119ca120136301  reduced/reports/lane/report.json
8e7e87c8ac020692e4da71fa0f3befbbb56289253922690dd67294a565e53ccc  reduced/reports/lane/shift_FF_hold.rpt
ccb68482cf09ffd3fa9cea986e03af07827f81807598641209e7e6f8c7f11d63  reduced/reports/lane/shift_FF_setup.rpt
e7be0ac204d1a853dc555198ae78292ce98ae778fa0edad792a9af7001f87774  reduced/reports/lane/shift_SS_hold.rpt
c6eccb7c2dcfb62ebddd64eb8c3ab870670b31ba5da72c5bb27d30031f987eae  reduced/reports/lane/shift_SS_setup.rpt
7555f728bf11adbec7071c129a749dfdbddb8da6775e56b06f77c6b7212a17ff  reduced/reports/lane/shift_TT_hold.rpt
43d1076abc9d8ffe8b57ac5c8772c0be00b59a6d355cd5746dadd1563c78228f  reduced/reports/lane/shift_TT_setup.rpt
879160fac3853181716d9f592e8530ea6b58374fb02bf714a8b75c44f983c130  reduced/reports/runs.csv
190ee46985078aaa5dc1d938869fab83b7e9b747d29049c17d358a89957a2f94  reduced/reports/signoff.csv
17d18523475c96966d9cce242cff3f955eb008d0dc108de72581bf42c6d831a0  reduced/reports/slice-reduced/VDD.log
3aae5af33c222949f558da2f9ec1d7f0723af6133822e742e4aef44bcce5d79f  reduced/reports/slice-reduced/VSS.log
40c78159dab435c2aa657c36c8b9b2f36b3019ff351432d5c1339c4cce49c3e4  reduced/reports/slice-reduced/func_FF_hold.rpt
d6528487fddc4327bdeb07b675b85db204494b0f21680b6e0f758c3f115ae236  reduced/reports/slice-reduced/func_FF_setup.rpt
43a4c65305d07c37fb83bcfdc5c614f7b802f190d237959795c95d9334336615  reduced/reports/slice-reduced/func_SS_hold.rpt
95c7a2b0d82b82a763011ce4d339e4c51673426670131092c4bf7abf4bac066a  reduced/reports/slice-reduced/func_SS_setup.rpt
8b84f9da8d8d8beef28e767f65e99fc2baa68e7bb5034303c7b507f7d095d510  reduced/reports/slice-reduced/func_TT_hold.rpt
8c004ad0c60f48ae66a4ea1393b10d7a208c9116ac40b97b6212683951115ee5  reduced/reports/slice-reduced/func_TT_setup.rpt
e1b9385197a34d33e4af70e906f97ce63bad1e4c8221d20d3fcf04513a3bf77b  reduced/reports/slice-reduced/report.json
cb13dc36a6c65a08f2bc1652753588c8f968ab96c8ec855c520f85a1c9852913  reduced/reports/slice-reduced/shift_FF_hold.rpt
9c5d5d5c9f24500d43f0d4767518e2d733f27944ae866cadf266ae85136a861e  reduced/reports/slice-reduced/shift_FF_setup.rpt
44df1b5d37f7c070276298c540110b5b0fbcee4e5eaaf3751bad9235ffa6b7ea  reduced/reports/slice-reduced/shift_SS_hold.rpt
0a5a2c7458da8170e2c9db0ec974338c6679354391a4d0caa25d543c78fde5de  reduced/reports/slice-reduced/shift_SS_setup.rpt
6ec02b9d4b3df0d5999513dadf94633e2b7d4b7a5d05ad00b05af6e6ecc5e8e7  reduced/reports/slice-reduced/shift_TT_hold.rpt
9e69bff5cb75d8472bc866a1673891cb4c1d07864216a11192ef0b8f85dd9770  reduced/reports/slice-reduced/shift_TT_setup.rpt
23d35c2c4e2ba1197b575d3c457efb5f44bba425786450160bc4a5dc61d48041  reduced/slice.func.sdc
138e0a117c6a456dc1ec3c0973a1ffe62d72f68897fcf508ab219df65a778547  reduced/slice.lef
bdad6f997f10e9c95d4a26143f31f539645d971022dea5deb028f0e9ec56e79c  reduced/slice.shift.sdc
57467d3134e44077aed66da0be1bf26e7c3aa2d1cb7522ae42126dd2e784b2f5  reduced/slice.spef
e2d2547d147d8a60bd972cd114ee97e13551ad9a75e17d7078d664e96af86089  reduced/slice_ff.lib
e02f280d28fd0bb6027442973867f199cb87b5812f1c0ef80b5dfb16e31d5830  reduced/slice_ff_clock.txt
437f637b2ef927e6fb28b4ee1f1479623bf939f56d56036bc4995d6377958204  reduced/slice_ss.lib
4766d23dd6457d7a4dac4d224bba2d949b1d4ef35f25bbff1582bfadcfe6e0fb  reduced/slice_ss_clock.txt
81926295d89e59b7d54b3faf3400bb933722735a6036994ebf6d68585bc86096  reduced/slice_tt.lib
6880cd52b501efc9c7678159806a2c34bb8b5df0e9b4fc627972e269a914a572  reduced/slice_tt_clock.txt
