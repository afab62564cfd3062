# Layer digests of the release 2.0 database (build/flow/results/ihp-sg13g2/rag_guard/hold/6_final.gds),
# written once by scripts/gds_layers.py digest from a clean build of commit 676b614: layer datatype mask shapes digest
1 0 base 901 a3c10159aff4ea23e8a9fa1cd6aa7f85ff981477ce14c27942322511849c1d11
5 0 base 764 540d44b53c03f4806643213612ff98d7bd9ae37c69a0fa53d26b7978ec79047f
6 0 base 6030 40c4486938b352666dcd75d8d0cc7dc90b9e6c476933d34af2458509189cccb0
8 0 Metal1 2495 af0a464c70d4ed684cb118f7939cde17e5a3b2f4d1b4a168401ca29a6551aeb3
8 2 Metal1 1327 fc2db1b16b564afff8b7fbbf3a78a738bce595ab8f9e14f0e691b9859b2e097e
8 25 Metal1 427 7d7a34f7820d0b7dc18a656dcaf23564eb638ccbced34b56e5754f8a0e753b70
8 29 Metal1 3 c59d794949a8d49cb65967edcdcf83a111392236525ce6073e642ba470f10748
10 0 Metal2 426005 b88862bec19c675e181c7e09cf9d48e9b12a33191a47412d3bb6abbac6830e69
10 2 Metal2 1666 c52c8012b2a857881aad24eb1d3d8494f66f684729869386d9df7b5786e2c6e7
10 25 Metal2 1634 4c9a2c180f2806f10c7bed28c3ed30ef09ba1d53005ac3ea95f32e9fc59fa7ab
10 29 Metal2 6 76ff506ca9542c9a87632f864953daa8cba93c333caad444d38b79727ee894ac
14 0 base 411 1f88a5170ba1b37424386674b9e8c377aee6fd02fc28b2a77cbe5e4363c8c2fa
16 0 base 138 2c1a9997dd504c93be50d91895b1713e1ac31b162421a644dda7cfb6e7dfd7a4
19 0 Via1 282 87af866ba1e7b2310e7dd77a3849ca2a0ab6b5c81dc35d86523b68e11326ed3f
25 0 base 12 fe0d78d8b9537aa86280df26accf5ea11861cb24d6b0471a84e6a7e22783ee8d
29 0 Via2 258 4ba7b7ef35c1f0b71e164d6f2dd9ab8b21d5b5fc31dfac227b7b9c18f4d1ccc5
30 0 Metal3 274579 cc8c8293d35666deebc720aed065f3d5f5bff1790be0e298ae1ef447f0dc4bc2
30 2 Metal3 1853 2873c707cb1c25eb83f74d1c86352c857ee1a7c608a4ba0a09de6d3303d00e6a
30 25 Metal3 1753 6006712ca4a81ee38fc9e7bdd02ecec3aa0ff4112e98528db5db11e26254ab31
30 29 Metal3 6 2025a6b0abf53653f64c96e929c90e08f736ae65a63b211dc2b6f3c5238ee86f
31 0 base 220 13795a8897edc25038ba288481b136b0948175363388a01b8b975a3dddd4775d
49 0 Via3 265 f79e44443a8620041355e8b350ebe145b0befe42469371a404c256cca6a36d31
50 0 Metal4 103900 90ecc529e8c0aed958d278e91460fc993156b5b11dadf5b0d761684c59f2dd31
50 2 Metal4 512 ffa5a1b9908e02da22f9078635c9644b4f12a17e7a2f6d56eda0b4bbd7da0f96
50 25 Metal4 512 6023fa7d383ff98091d444f34c89880617d3838ce8b6747be7f26302143a89ae
63 0 base 69 dcc4cbe695feb61cd4e555b293a536d3f8af5f13c4cb75f26de445c20f0e0960
66 0 Via4 91 1f19d09ad6d5bcd8078a1dca3ef25dec00f47b5c010f9e82a52594cd9cef7558
67 0 Metal5 51843 bb7071c48b32ab805d090a822b6521e1dc1ab7ab91499cd69ac3f0852346ba1f
99 31 base 2 712beb67f195c3d38e691f097f9cd1eeed1b183eb03c500fa76f18de263e3155
125 0 TopVia1 8 8e7fc69e4bd8d31d6b85562bf797e12c28138580daed27658aebe5b3c925b7bc
126 0 TopMetal1 74 6021fb3c49cb3af70acc0f8015437900cc54648d595bf94cabce89307829335d
126 2 TopMetal1 36 17da7a8134fa15f3910b55ed0323d5a0142ba5e9917d2d71793283506c296af4
126 25 TopMetal1 2 e5babee91c6e6812f83d91e86fb6e1f5666598d12736cac17dc5c6faf7a5671a
189 4 base 64 b051f63f458c23fde25b785c78e4bc21be0043f68f3003976efe35d0fcdd961b
