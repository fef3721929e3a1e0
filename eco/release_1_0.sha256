7c91162715aceaad197cb61ec186d767baaf8c4e0e820ee8ad35720aaeffbf00  build/release_1_0/rtl/icic_pilot.sv
