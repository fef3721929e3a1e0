87669ddb77df4fa7e40a2317baa91bde3277ca7f13f4834900418bccd7b8a1a6  build/release_1_0/rtl/icic_pilot.sv
