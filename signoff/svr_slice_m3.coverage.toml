# COVERAGE EXCLUSIONS

# SCHEDULE CONSTANT
[[coverage.exclude]]
module = "svr_transform"
text = ["start_time % FRAME_CYCLES >= 2"]
reason = "time_valid is called only with STORE_A_TIME, STORE_B_TIME and SPLIT_TIME (50, 82 and 107 at either M), whose frame cycles at M = 3 (64-cycle frames) are 50, 18 and 43, all 2 or more, so its else arm is never taken."

# TWIDDLE TABLE
[[coverage.exclude]]
module = "svr_twiddle_rom"
text = ["6'd33:", "6'd34:", "6'd35:", "6'd37:", "6'd38:", "6'd39:", "6'd41:", "6'd42:", "6'd43:", "6'd45:",
        "6'd46:", "6'd47:", "6'd49:", "6'd50:", "6'd51:", "6'd53:", "6'd54:", "6'd55:", "6'd57:", "6'd58:",
        "6'd59:", "6'd61:", "6'd62:", "6'd63:"]
reason = "No instance reads these entries. The splits are given k of 0 to 32, svr_ifft_pre k of 0 to 31, and stage s of svr_fft_stage the index (2 flush_count) << s modulo 64, which above 32 is a multiple of 4."

# SATURATION ARMS
# Bounds from tests/coverage/saturation_bounds.py, which fails on an exclusion that it cannot prove.
# They hold for any input of either partition, so they hold in the slice.
[[coverage.exclude]]
module = "svr_fft_split"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "The spectrum split rounds any two forward-transform outputs of 8-bit samples to -512 to 511, and the error split any two error spectra of slicer errors (at most 128) to -1024 to 1024, both inside their output ranges."

[[coverage.exclude]]
module = "svr_ifft_pre"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "An apply result is three products of a 12-bit weight and a 10-bit spectrum shifted by 10, at most 6145 in modulus, so any two results at any index give -8679 to 8679, inside the 16-bit range."

[[coverage.exclude]]
module = "svr_twiddle_mult"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "The stage 0 and 1 products reach at most 727 in the forward and error transforms and 31464 in the inverse transform of apply results of at most 6145 in modulus. Between transforms the engine feeds zeros."

# UNREACHED AT M = 3
[[coverage.exclude]]
module = "svr_engine_mac"
text = ["product_phase(i) == product_phase(2)"]
reason = "At M = 3 product_phase(i) is i / 3, zero for all three inputs, so every apply product is summed straight from its multiplier and the held arm is never taken."

[[coverage.exclude]]
module = "svr_engine_xform"
text = ["else if (tag_z[READ_LATENCY-1])"]
reason = "At M = 3 the error-spectrum reads fall on every odd frame cycle (from cycle 247 of the job, frame cycle 55) and their event fires in every frame, valid or not. The 16 pair reads of the inverse transform fall on odd frame cycles 7 to 37 (INV_START 74), so each is moved a cycle early into z_current and the even point never comes straight from the array."

[[coverage.exclude]]
module = "svr_xform_frame"
text = ["busy[fill_slot] && !restart"]
reason = "At M = 3 the block buffer never fills. A block takes at least 64 cycles to arrive and each complete block enters F0 in a frame of its own, so its slot is busy for at most 132 cycles, from its last sample to cycle 2 of the frame after F0. At most three of the four slots are busy when the next block starts."
