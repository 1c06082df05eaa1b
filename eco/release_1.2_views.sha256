6fdd8de6ef8268d924d8e850793dac79878697ae866b01c0a744b2fff5fde81b  nampula_dru.func.sdc
4e763624fe4d453106f749a8e1a1e08f44612c25548ac6369ffded0765332968  nampula_dru.gds
00f20bf42b1d68303348ba7ea409850ecfb84f1809fd12feefb451b2866cd2ad  nampula_dru.lef
3e016c7db3c9b2b6dec44aee05c966b0816dd0256b3d9a4c160465feb87f9d51  nampula_dru.scan.sdc
a87ed0436c0e6360383c64efb510f40593b706fb91f06c364d8f6d734ab8a322  nampula_dru.v
88f432d6ba67f1d7a3f2b0d5e7a24b00c7701127ad0aa12839dfafd27b836207  nampula_dru_fast_1p32V_m40C.lib
b7f90fdb60c62f090dae33a8e80cd33ccb44ad87513640cd9c6a252c33847feb  nampula_dru_fast_1p32V_m40C.spef
081a30466f4a1077b6f75a9377be7893be64dda4831c43ebe0f1aa8482192a4f  nampula_dru_slow_1p08V_125C.lib
9346ea1a460e9d796b9fa348d81551f4294ba924f084e3d42acba2f7056099b2  nampula_dru_slow_1p08V_125C.spef
7642697c38018736c07b52f46fb102b0b4b8b77e537fce2746b260aea03c8ccf  nampula_dru_typ_1p20V_25C.lib
4c90e3ae6980947e31672a8829028ace308afe33c7e597e14f629042b56f38c9  nampula_dru_typ_1p20V_25C.spef
