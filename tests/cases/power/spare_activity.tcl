set "::so::activity(spare_test_tie.LO)" {0 0}
set "::so::activity(spare_test_nand.A)" {0 0}
set "::so::activity(spare_test_nand.B)" {0 0}
set "::so::activity(spare_test_flop.D)" {0 0}
set "::so::activity(spare_test_flop.SCD)" {0 0}
set "::so::activity(spare_test_flop.SCE)" {0 0}
set "::so::activity(spare_test_flop.CLK)" {0 0}
