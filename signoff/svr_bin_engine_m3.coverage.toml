# COVERAGE EXCLUSIONS

# SATURATION BENCH
# Blocks of full-scale weights and spectra that saturate the stage 2 products of the inverse transform,
# which the slice's own spectra are too small to reach.
[[extra_bench]]
top = "engine_saturation_tb"
files = ["tests/coverage/engine_saturation_tb.sv"]
plusargs = ["+test=engine_saturation"]

# TWIDDLE TABLE
[[coverage.exclude]]
module = "svr_twiddle_rom"
text = ["6'd33:", "6'd34:", "6'd35:", "6'd37:", "6'd38:", "6'd39:", "6'd41:", "6'd42:", "6'd43:", "6'd45:",
        "6'd46:", "6'd47:", "6'd49:", "6'd50:", "6'd51:", "6'd53:", "6'd54:", "6'd55:", "6'd57:", "6'd58:",
        "6'd59:", "6'd61:", "6'd62:", "6'd63:"]
reason = "No instance reads these entries. The splits are given k of 0 to 32, svr_ifft_pre k of 0 to 31, and stage s of svr_fft_stage the index (2 flush_count) << s modulo 64, which above 32 is a multiple of 4."

# SATURATION ARMS
# Bounds from tests/coverage/saturation_bounds.py, which fails on an exclusion that it cannot prove.
[[coverage.exclude]]
module = "svr_fft_split"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "The error split takes error spectra of slicer errors of at most 128 (exhaustively over every sample and level), so any two stored points at any index round to -1024 to 1024, inside the 12-bit -2048 to 2047."

[[coverage.exclude]]
module = "svr_ifft_pre"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "An apply result is three products of a 12-bit weight and a 10-bit spectrum shifted by 10, at most 6145 in modulus, so any two results at any index give -8679 to 8679, inside the 16-bit range."

[[coverage.exclude]]
module = "svr_twiddle_mult"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "With apply results of at most 6145 in modulus, the inverse transform reaches at most 31464 at its stage 0 and 1 products, and the error transform of slicer errors at most 727. Between transforms the engine feeds zeros."

# UNREACHED AT M = 3
[[coverage.exclude]]
module = "svr_engine_mac"
text = ["product_phase(i) == product_phase(2)"]
reason = "At M = 3 product_phase(i) is i / 3, zero for all three inputs, so every apply product is summed straight from its multiplier and the held arm is never taken."

[[coverage.exclude]]
module = "svr_engine_xform"
text = ["else if (tag_z[READ_LATENCY-1])"]
reason = "At M = 3 the error-spectrum reads fall on every odd frame cycle (from cycle 247 of the job, frame cycle 55) and their event fires in every frame, valid or not. The 16 pair reads of the inverse transform fall on odd frame cycles 7 to 37 (INV_START 74), so each is moved a cycle early into z_current and the even point never comes straight from the array."
