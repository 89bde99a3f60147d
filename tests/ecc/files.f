rtl/common/ecc_encode.sv
rtl/common/ecc_syndrome.sv
rtl/common/ecc_correct.sv
tests/ecc/ecc_tb.sv
