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
[[coverage.exclude]]
module = "svr_fft_split"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "Any two forward-transform outputs of 8-bit samples, at any index from 0 to 32, round to -512 to 511 before the clamp. The lower end is the DC sum of 64 samples of -128."

[[coverage.exclude]]
module = "svr_twiddle_mult"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "The forward transforms take 8-bit samples, so any value at the stage 0 and 1 products is at most 727 in modulus, far inside the 16-bit range."

[[coverage.exclude]]
module = "svr_twiddle_eighth"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "The forward transforms take 8-bit samples, so any value at the stage 2 products is at most 1456 in modulus, far inside the 16-bit range."

# UNREACHED AT M = 3
[[coverage.exclude]]
module = "svr_xform_frame"
text = ["busy[fill_slot] && !restart"]
reason = "At M = 3 the block buffer never fills. A block takes at least 64 cycles to arrive and each complete block enters F0 in a frame of its own, so its slot is busy for at most 132 cycles, from its last sample to cycle 2 of the frame after F0. At most three of the four slots are busy when the next block starts."
