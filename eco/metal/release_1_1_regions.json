{
 "generator": "scripts/region_compare.py",
 "command": "scripts/region_compare.py write --gds build/genoa_lre_spares/layout/final.gds --out eco/metal/release_1_1_regions.json",
 "format": 1,
 "top": "genoa_lre",
 "dbu": 0.001,
 "base": "dac23d0c431839abb94f5dc7c02ffb71aa7a91d7a0650ab8bd3c8ecf1ccb6562",
 "layers": {
  "15/0": {
   "name": "-",
   "polygons": 8,
   "area_um2": 203686.2024,
   "digest": "6bdc5adacccaf2b73c3b45379ab53298276b8b0927f83bd1ee4e36127f915eb7"
  },
  "22/21": {
   "name": "cfom.maskAdd",
   "polygons": 406648,
   "area_um2": 18942.1952,
   "digest": "afa6d230df87fc6e6c04e51f5d4000f8df3ed76a2c704df14334b96f4ab9b6aa"
  },
  "22/22": {
   "name": "cfom.maskDrop",
   "polygons": 409760,
   "area_um2": 7867.392,
   "digest": "e0725f824b66f61aa915f41e1fdc9ff18a765f61f63403a09475ca3d19cb439f"
  },
  "33/42": {
   "name": "cp1m.maskDrop",
   "polygons": 673010,
   "area_um2": 132247.362,
   "digest": "0dcb820bbb6a7ec97cc151d897e534c1835eaafe08711cfa542de5b0d27cb9a1"
  },
  "33/43": {
   "name": "cp1m.maskAdd",
   "polygons": 260650,
   "area_um2": 51977.198,
   "digest": "524198ad17cfac8a2ce06c669fe17470ada3dc3b0541a7132faa5123f2e7e490"
  },
  "59/28": {
   "name": "met5.fill",
   "polygons": 92800,
   "area_um2": 835200.0,
   "digest": "377a7466cd3b64c53e2bb2ece5aa14ef533afa064fc8753bd3b82b57feaffffd"
  },
  "64/5": {
   "name": "nwell.label",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "64/16": {
   "name": "nwell.pin",
   "polygons": 408849,
   "area_um2": 14141.89575,
   "digest": "5d5b09f3803d130b5854af3222425f121a1d5f7f6314cf21b7e61d5fdc605097"
  },
  "64/18": {
   "name": "dnwell.drawing",
   "polygons": 10,
   "area_um2": 2006940.4497,
   "digest": "f79340d2871472d0fec80ab54293d932ad81592633953dfd37a6f887390dcde6"
  },
  "64/20": {
   "name": "nwell.drawing",
   "polygons": 3120,
   "area_um2": 2183262.65145,
   "digest": "3a6576fc93f6857b247296a4c49fedcf2372d5f920d8bd2b986efa575992fa62"
  },
  "64/59": {
   "name": "pwell.label",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "65/5": {
   "name": "tap.label",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "65/20": {
   "name": "diff.drawing",
   "polygons": 337808,
   "area_um2": 378814.4576,
   "digest": "ecd1e215b7fda60769bba477b72cbb8e6175563828194dd583e0c2e823b29d1c"
  },
  "65/44": {
   "name": "tap.drawing",
   "polygons": 329326,
   "area_um2": 34136.5132,
   "digest": "90db1a891e95801c862da93f1aa6a792eea26c495cd3652427d085a15d4c9a89"
  },
  "66/5": {
   "name": "poly.label",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "66/15": {
   "name": "poly.short",
   "polygons": 572,
   "area_um2": 12.3552,
   "digest": "cfd4d6d6534007cc5dd5f7dc33ed03d243a1371f7a902ef7f2dc6281e88d9f64"
  },
  "66/20": {
   "name": "poly.drawing",
   "polygons": 475801,
   "area_um2": 386987.8027,
   "digest": "1b660326e31f2047aee8166da0336209e5a459ca9b16af7da3732c588feea7e2"
  },
  "66/44": {
   "name": "licon1.drawing",
   "polygons": 3486718,
   "area_um2": 100766.1502,
   "digest": "a06b4614b830bf8f88989881ef440f684109835b7d22274a3d3f05db8c2c8485"
  },
  "66/83": {
   "name": "poly.model",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "67/5": {
   "name": "li1.label",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "67/16": {
   "name": "li1.pin",
   "polygons": 266151,
   "area_um2": 7691.81405,
   "digest": "294b65cf9f0fdb8d156f73dd2f6292b3d514f7e7dd3cad497998a9548e723225"
  },
  "67/20": {
   "name": "li1.drawing",
   "polygons": 1352051,
   "area_um2": 779121.5776,
   "digest": "269ad08363580c2bc33f6dec143fb5fc3635820fc591a9047b876cdd0c664eeb"
  },
  "71/44": {
   "name": "via4.drawing",
   "polygons": 9958,
   "area_um2": 6373.12,
   "digest": "a80892bc1affcf25dfd7a869b20e3dfc616ae7e1d5aa00e4051f05dc2f907bd5"
  },
  "72/5": {
   "name": "met5.label",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "72/16": {
   "name": "met5.pin",
   "polygons": 286,
   "area_um2": 1555.84,
   "digest": "6fa43041569531a204370a7ff7a6f8390d389eeb7c258ed07f721ed508b676bc"
  },
  "72/20": {
   "name": "met5.drawing",
   "polygons": 143,
   "area_um2": 678218.112,
   "digest": "770045b39334fc7f7e27be7bc5485fd3818c03037d24b09538b364b18e04ebf7"
  },
  "78/44": {
   "name": "hvtp.drawing",
   "polygons": 1954,
   "area_um2": 1984256.1378,
   "digest": "d4a3d742089c33e92773587d55f84fdf56a98c6f1749e64c1f623a00b60c7483"
  },
  "81/2": {
   "name": "areaid.core",
   "polygons": 10,
   "area_um2": 650001.4356,
   "digest": "ba806f4b1a5aaa4c00e399aa37f468286f887b306ff79e52c911a7f617fd5dce"
  },
  "81/4": {
   "name": "areaid.standardc",
   "polygons": 11,
   "area_um2": 5667613.3288,
   "digest": "98a2f1bf9d44114095d8e80e9ee7d759ca2254807a9b6f94fa199df932c4a9eb"
  },
  "81/23": {
   "name": "areaid.diode",
   "polygons": 285,
   "area_um2": 123.8895,
   "digest": "0e70826c02ab985591098b7f894ce71924efd85fc5c6fde565f67590a7f9f10a"
  },
  "83/44": {
   "name": "text.drawing",
   "polygons": 0,
   "area_um2": 0.0,
   "digest": "e3b0c44298fc1c149afbf4c8996fb92427ae41e4649b934ca495991b7852b855"
  },
  "93/44": {
   "name": "nsdm.drawing",
   "polygons": 103054,
   "area_um2": 1881908.19175,
   "digest": "a76dddd886e78e54c1c6c91c1319ccc7a3b566b729274ce432a4e5181be64934"
  },
  "94/20": {
   "name": "psdm.drawing",
   "polygons": 68688,
   "area_um2": 1925264.96615,
   "digest": "f45401a30e0bea51115fb0e768b3cbae91dac123e9fe31a88d739e4134624813"
  },
  "95/20": {
   "name": "npc.drawing",
   "polygons": 358693,
   "area_um2": 189885.99985,
   "digest": "9dc6ba3064872218b358c8185a391bcc98a0e1598af7d617aefab135248080a7"
  },
  "122/16": {
   "name": "pwell.pin",
   "polygons": 409263,
   "area_um2": 12590.994875,
   "digest": "639ee9eddd8d872155e84c19886715013bdc3becd28ac5f94752bffd3980fe55"
  },
  "235/0": {
   "name": "-",
   "polygons": 25610,
   "area_um2": 447457.92,
   "digest": "d6d22a9508f1a5f796b01269a2a43b6dfd0d1eb63516496856348cdb4fcd6c84"
  },
  "235/4": {
   "name": "prBoundary.boundary",
   "polygons": 1,
   "area_um2": 5861606.7456,
   "digest": "fe7640126308cb4e7dc5ae392828d49a62c20d31c07348387183d2cd55eeab99"
  },
  "236/0": {
   "name": "-",
   "polygons": 4253,
   "area_um2": 469753.0304,
   "digest": "f61149722c5ef10fd4e7bc2c9a46902d044e13d8109f448c960b0119f42406e6"
  }
 }
}
