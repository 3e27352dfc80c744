# Written by scripts/layout_fingerprint.py write from build/flow_tile/results/asap7/iso_tile/base/6_final.def build/flow_top/results/asap7/iso_top/base/6_final.def
iso_tile HEADER 5 8f5b8b63d32aa54a5ca8ba5a05d9e589b7acf6858f723d1da8b47a97ae07a86a 18d8d7e465e1b965:189b238e25c7e745 8f5b8b63
iso_tile DIEAREA 1 c44fc6b794febb72c88fc9ac53d4c6de519d0a25a028d060463e74d3c466977b 6ddb07f0894a3ea:6ddb07f0894a3ea c44fc6b7
iso_tile ROWS 184 82542deee3d44dfca5ec3186752f9df0959208e3b891dafbfad3eb1a30cb4911 4620fef50477830:17fbd31f1720307a 82542dee
iso_tile TRACKS 32 aabcab4c853f1f536a2331f01e542c3c888c716ec00ac8a1cc192df4a834609f 1e49447d7024d778:19dc3e76adae458b aabcab4c
iso_tile GCELLGRID 2 bb9a910d292766a0e3568ce93ada93ef210b2efeb6a33695ccc9603d73aa4789 f121935ae7b9d1a:1222c295eabc496c bb9a910d
iso_tile VIAS 4 f00d293a73bbc0bbd30d27adc6e9135e6e54489c74d0a06724dd871a32f2225d 1f54f9384a1eeeb9:986e59add13389f f00d293a
iso_tile NONDEFAULTRULES 1 cf560afba45027c06ace1a3763a089f2c2c355308c84d35c11f3cd8f046412d8 4d0280908c3c352:4d0280908c3c352 cf560afb
iso_tile REGIONS 16 9b8ca34d95a99ce812033cbb6718c0dda293f34fb7bca202f5722cff21d12beb 36f5db73c0f933:a20dce491597720 9b8ca34d
iso_tile COMPONENTS 71520 d466deedf46d540242196db22ade140024a33abc8d163e95ceb8322093c8de5c c40a29332221852:472b908d603200f 9c8600a5,d0be7b71,ff127b70,90a1a3dd,e1113639,c48b6a5c,f6f5dcb7,84eb534b,ecd74e3d,25c7ca52,e29bf872,895f95b9,ba643c14,4e2462b3,fc6c32e3,28ba3970,5de99c3f,18aa2c65,d3ddaa39,e9a9046d,e452319b,c1fc0e2b,2d336b60,dafa0650,c1b095f9,5cf6255b,c1fa13dc,6288b327,86aac6e4,9ea0efcc,98252f8f,7fb9e8cd,b3a9e84e,0040c2ad,9251fef8,39819437,f5c21b89,5590d0fc,1d047a83,7aea4132,690f5bea,6e08b308,f0e9feeb,fc0a5e68,0e54426d,ba2eac3b,3a226709,05528e51,ee68c78c,647fb2b0,036e6d68,d581fe41,0b3516f6,8b235406,44a1aa92,956f1061,38d78f61,b8de3921,f8da3f2e,efd0f382,022801ea,81725a30,2f602bdd,e66701cd,094a777c,a90e6538,a95d699c,5855804f,9dcd4fe7,c9682fce,81a83d9c,2323280e,e405e20f,fb56a43b,b8027f55,1d6467d6,8def2c0b,a7254381,2deb3a21,adfff2f5,f1f713eb,27954c70,ac2acdbb,55cfbccd,6f51e4ec,24f24899,e9533d27,08badca7,b77a0a74,d78b8a76,dc97bd0e,ed152b1d,36f70afa,4a23cab7,92ced936,b327c8cd,a53ea6a6,633936bd,b1dffe4e,ada6b657,8ef4db51,ab9010d6,a3535ff9,0ee2745c,cdb60ebf,91ff504e,9b6f1fe2,1d20d3d0,dedfc2d5,70fb2200,c4faa059,bed29ca1,3153880c,8a20c258,c2c6cb2e,803dbcdc,a09123d9,ed94853e,d061b577,66773597,e1eff3ac,6ce69910,12b40ab4,38d0650d,638887d8,a136254c,0d283085,b594cf2f,4bfa238d,00894168,b37f5412,598ec237,6458a715,0082b281,cea7e622,2a265627,b568df3f,2d76a765,8f5fb229,1436efc6,1796714d,9983d563,fbd15885,c25c3ef0,291a8237,ae7ae17a,16113f65,cf2c0a34,4618d6b5,5cb4cf83,229db8f3,a14fee5b,689cf082,41dbd09f,6279be0e,59258f6c,fee83195,cd51909e,24a9d4a0,e808bf82,663279a0,af308cd7,72ddc3a3,36248230,1f32c084,98b094ba,c015d5fc,5ecbf478,9f3808a1,4eba26f4,817229fd,b0f3ca1c,01345346,14debccd,8bb37d85,8c07c47d,3ff12163,34cd2b42,30701334,fa50be53,4bb6ea47,f52cb894,c0ee55a3,9b700051,add35a2d,9b3bec10,8903e4d6,75686f63,a9ce21dd,88f1f940,478bd873,1478aafd,2a7718be,c1e1f8f0,2cb561b5,479f5a77,0740b0c2,7528b898,97acf4be,0319c691,626cc0ee,4483ed78,4da95f3d,6b54c93a,3ff2c070,3bec0c1d,05f7681d,9e4c6bc2,9b1a07f1,a24254b8,5f6e7b35,07342862,6f335ed7,a04b60f4,44484ea5,af043172,093c70e4,f9150c57,624dc02a,cbc879f2,70b7eb13,71cab30a,422e100b,652a1a44,76631620,2d0e575c,371305b3,ae1e11d2,3a31db76,66c4c4df,a6cedb9a,de57859f,e80b2be6,5833f125,17068266,84a45da1,630434ff,2bbe1b0f,50698fe0,b197f9ee,8d84a021,ea8cbeba,6fbffac5,2f72b187,189f10a7,e3a091db,7015bf2f,03d1d2c5,fed810cd,f4dca5f9,1984b448,416bbfb2,f5bd93f2,69a640d0,8e9f23a5,8215db4e,d87c256e,971b464f,c479e4e7,39805556,765ac44d,7f0aa351,0b6d57e3,d42b7e28,7cca23b4,38999ee2,4d0da1bd,82d26423,f366a3e4,bf296f1f,0d4f495b,39bd4089,75dc9d20,e1b9cc2c,28fea784,968ce3f0,931018c8,ed532904,1632b320,9b9dd251
iso_tile PINS 530 414df514b86eaf36f933e75db62995ca5747a93de78dd1a478e020e90f370a6f 1fcfed1fdf6553a:16677d8d483febfb c8941a2c,6ecd3004,e03e2376
iso_tile SPECIALNETS 2 faf4f65bd5bc796ec0370894f61e7b85b320f520d568aa1dd5e744d1e3e53f63 14d8c492861aaf3d:30d522dba454186 faf4f65b
iso_tile NETS 36082 ec746b8ab13420abc392ffffb5ff7bc06c8ce566c244cb2b17674f92a7677a51 fe618e61327659:1c528bc741d08636 35f7a411,594fe350,d162fd5f,128cccf8,e804d3c3,c0d0fa4f,57c5203f,620c2eef,d4b31647,e7cbb7db,bbde27a5,85ad9927,221cab12,e363ec52,f028168f,ce19aa47,992a7b29,84b41170,b36a2c04,ff1e8ec3,b3c36593,a30ab275,c2537ee2,ca832537,891f749f,6aec539c,a776ed51,9ef0557b,792ce309,67a76e7d,9c8e6494,93488215,1aa9b60b,c8a524ec,4491175c,d6e7193a,8db2d34a,6b86f3ec,4ab01267,1f3d1f51,92579737,0bc67b63,55df9eae,783df3fa,a6ab4313,35f8e75d,9a6812ca,7f104016,cddfd411,1eaf90eb,a4d61da6,7f5ec5db,f046a78f,6b73e871,26cef327,0233b746,1882a0b7,7e568f20,d169af92,959f94a4,04e183d3,eaa0af08,ea51919c,8efb19c3,b9504412,aeaf759a,ce08a884,9031af9e,506d2872,0c3b547e,0a2d4627,4643619f,0428b261,6aaa2e01,3b59113d,b3b13060,17d7431c,b85a6bd9,ecba49ab,05a1a5bc,833f7508,f2fd76ea,70a810ca,b219a64f,70a9506c,3e185fcb,9dd57f97,67ecfde3,d09d98df,c59a38e2,aef747ba,cd3c6af1,2bc6ba46,47d73004,39f53f41,ccab5014,0ff394ab,0ccba4d9,8c5ad0c7,86c4fb4d,e310bebc,4efa19b7,c5c383e0,9531d49d,cfa514df,fb60cc63,46772018,1b909da4,4cdf04dd,2273a978,9b3abd10,139abf5a,bc592c11,f937cacc,0b743ade,a53fd8a6,f7f1dfc7,76a6d647,c50055d6,4657dbf7,d0ec1977,463da38a,c8e23469,82cbda6a,a79f917c,38b67e92,2662a676,d06299e5,e380e526,1031a414,0df7c0b4,da63f884,0399ff91,b8e48366,40681d2f,fad2af75,b0ea2b5b,02f019ee,ee44dcd6,2b45741e,6d6e11f1
iso_tile GROUPS 16 14d3dc323e2b067da54a63e5e1e1f5cc2b2f9162fa1d738fa23e3d7cae1480f0 10dcb69ea7db503a:19376f163596d213 14d3dc32
iso_top HEADER 5 95b3cc7287c06f3d546fe6a57f505cd26378921b16b3ac1830bad2ba6411c000 1e7371e27479067f:f058b8660251bae 95b3cc72
iso_top DIEAREA 1 4046ba8b5f5dd9c568c0a436bf768021ef44c802a637c5b179ec8a2ab2f7cc95 5075fb4f5d46727:5075fb4f5d46727 4046ba8b
iso_top ROWS 3266 5bbf133ab16d28fa55e0f75784a06d659d70ea4855e67bfa7c1267d65123cf03 ab8c1a31a05c9b5:1957b7d124647560 a4ec6374,cb05f59b,25fb7f03,d03a82c7,aa5df2da,a4816640,bbd6a40c,b1d633cb,31e42429,8a389de2,7e7a1dae,3a09d5af,ef4a8d02
iso_top TRACKS 32 4fd13ba15fd53579d90928ca295a2810324174175f3c736043a8d0fe52a88445 f020be7a1131f14:6e22ff9cae3c52c 4fd13ba1
iso_top GCELLGRID 2 7f4475f8e6fc27c35c5c393aeddcf767f64041a596e9f7dd17e5e3c50cfcddd9 77a187cee969cf5:9721249e909663b 7f4475f8
iso_top VIAS 9 98048469f39d19a3ac456c1db34745aab396db7621cd06cfd7c9920da9778370 1ce3d6ee7bc95d70:13c1bcc252dbc49c 98048469
iso_top NONDEFAULTRULES 2 b642707fdb51ac7d15f3484659c04cab6ab5942f6e63a7bb915b65b139a5e65b e1afbe11befc58e:12eb23ea24b388e0 b642707f
iso_top REGIONS 1 ad16c623856d67272590c7a8bdff5691f62874788b7a9692190181819b2dbcfe bc11eb361a1c254:bc11eb361a1c254 ad16c623
iso_top COMPONENTS 45279 5ffbac21356471631857b1da6d931662880f52af4436cc5f429cb68a103a8577 b2f8d831934e62:1d36753511dbe97a 4ec1b971,ca1691c2,90016037,508865a7,d243420d,6e7fcf4b,47bb0fae,44722b4d,b58324ff,54c599ca,46c3eee9,b2ffbe81,eb0aded5,e3a3879f,1ed32865,3f76c688,12772ebb,17556a69,f36c865a,d1f115cd,3ee3bd47,e4bf194c,f25ce92e,a415ef7b,63ad14e0,c548a2cc,f725968d,0d8b37d1,9d735c28,f4d79d9e,e82e2d5a,6812a997,86dc2d48,d25c58d3,fbf57e1b,4dc7337e,56050a2e,956b376e,a6a5d0ec,5e5c1b03,88d30779,312c8832,980752de,6a08ee05,300875d8,8ec39642,daa9a13e,dcd03c86,ce91ded7,6cd79273,3a9d2cda,d62326af,01fcfb4e,6ce5150f,f312462f,641d251a,78933c84,dee9198f,939d36dd,ff4c41de,0e529222,7be21c47,0cbab836,f30e1a0b,de816349,43845100,f33c8d60,ef3cd70a,71acd9b5,4be0c376,24d25005,2ec82e01,fc1a3bc0,f7468056,6662cd72,286ed427,0a1d8a4e,d14da055,056f9075,3b708b6f,2516ab2e,4cd581e3,98cd00ea,6d8a18f7,3c4e0600,22fc4d68,dca891fa,baf1fdac,fcf17418,81467b15,00a3c9bd,0a555786,3bfd4e59,eef5bd30,71b38bad,5932b46b,a9ead447,49ad20bf,0447955d,1dbe8261,aaaa5c68,62e2ab74,ff48bde4,92c02200,89bed0c6,996181fd,30f77745,a975fec2,24cb6a05,1666bc1c,e86160f4,ff5889e2,b7d34324,c3c95103,8ce5ff1d,a981c254,962a1c53,1012d1d7,4ec000f7,a4a138bc,5cf7d611,93e83371,4afac3ef,8cbfd487,05a8ff51,2e87b0be,0cb24286,c8cf9330,e68d916e,47fb65bf,9215c457,d5d1667a,31b51ea1,fb643795,a2d47900,ab48b9e3,bbc15a23,68e8e3bd,b6aee43b,e48ef4ae,496943c5,5aaa375c,d114b1fd,45b41652,214cb530,8253b77b,4e5af84f,f76034e6,a38d4688,0b1d7309,5d1d8b5b,29301717,20fe8a6b,d25bacc3,faf53e7d,b6afa2ff,bcedf04c,70c1127f,6ef2ce4e,ecef1eda,008c5800,b57b9f75,3b484694,bcfb583e,a7d47e5b,b819bae1,3172e6d4,59e7e988,952deea5,782add75,154292b0,b170d508,7c41236d,8e749e85,4c701697,76597657,7bcbad80
iso_top PINS 218 0409a132ea034ec44dd004bb58f01eb284d6d061a185a5204306ec10570addc6 195b4f135165d7:16befe937922ee92 0409a132
iso_top SPECIALNETS 2 949eab348fa6e693ee611659948a1ebafad224b54696d82faebdffcebf0f92dc 6c0c42d91808201:94357f9062bf397 949eab34
iso_top NETS 9805 41ab0fc5406d31ac3a6a57013ee0ba1d985bd6bf1295027d10fbfd5b9bf22f6d 12722194d039f500:1c1e5cb4397faec7 324e75a6,a97a1716,2b34c07c,ea027be9,fe464c10,3d83b740,de916276,649b9997,b1997a80,6c01fe69,7b2833a8,2a21fbdc,bc64f41c,7b773b2a,de5a8f67,187b5b97,8837cc24,d196a9ff,e923095f,842fe596,055dba07,c440ec79,26804919,af496154,1322cad7,ffe172c3,dffb3500,51f22d4f,e9a37c42,732b384d,fd19c005,51212891,f04f799e,fd9729ce,febf37eb,f6a8ac67,cd4050bd,00e54d15,e3d63007
iso_top GROUPS 1 bdd0d3b99ea23c8b8d7c83c6400f94d5dd7af67b65c4f2063367005f9c8eb3b8 1c87899ebf3327b:1c87899ebf3327b bdd0d3b9
