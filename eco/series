# Patches of the first functional ECO (release 2.1), applied in this order
# with patch -p1 to a copy of the sources under build/eco1/src.
rtl_output_limit.patch
model_output_limit.patch
cases_reserved.patch
bench_cases.patch
