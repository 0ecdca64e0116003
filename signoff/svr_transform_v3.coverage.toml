# COVERAGE EXCLUSIONS

# SCHEDULE CONSTANT
[[coverage.exclude]]
module = "svr_transform"
text = ["start_time % FRAME_CYCLES >= 2"]
reason = "time_valid is called only with STORE_A_TIME, STORE_B_TIME and SPLIT_TIME (48, 80 and 105 with FFT_LATENCY 43), whose frame cycles in 64-cycle frames are 48, 16 and 41, all 2 or more, so its else arm is never taken."

# TWIDDLE TABLE
[[coverage.exclude]]
module = "svr_twiddle_rom"
text = ["6'd33:", "6'd34:", "6'd35:", "6'd37:", "6'd38:", "6'd39:", "6'd41:", "6'd43:", "6'd44:", "6'd45:",
        "6'd46:", "6'd47:", "6'd49:", "6'd50:", "6'd51:", "6'd52:", "6'd53:", "6'd54:", "6'd55:", "6'd57:",
        "6'd58:", "6'd59:", "6'd60:", "6'd61:", "6'd62:", "6'd63:"]
reason = "No instance reads these entries. Stage 0 of svr_fft_stage no longer reads the table, stage 1 reads twice m (g + 2b) with m of 0 to 7 and g + 2b of 0 to 3 (at most 42), and stage 2 reads (2 flush_count) << 2 modulo 64, a multiple of 8. The splits are given k of 0 to 32 and svr_ifft_pre k of 0 to 31."

# SATURATION ARMS
# Bounds from tests/coverage_v3/saturation_bounds.py at every scale mask, which fails on an exclusion that it cannot prove.
[[coverage.exclude]]
module = "svr_fft_split"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "Any two forward-transform outputs of 8-bit samples, at any index from 0 to 32 and any scale mask, round to -512 to 511 before the clamp. The lower end is the DC sum of 64 samples of -128."

[[coverage.exclude]]
module = "svr_twiddle_mult"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "Only stage 1 of svr_fft_stage saturates its product, since stage 0 has none and the splits keep the full width. The forward transforms take 8-bit samples, so any value at the stage 1 products is at most 725.2 in modulus, far inside the 16-bit range."

[[coverage.exclude]]
module = "svr_twiddle_eighth"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "The forward transforms take 8-bit samples, so any value at the stage 2 products is at most 1451.9 in modulus, far inside the 16-bit range."

# UNREACHED AT M = 3
[[coverage.exclude]]
module = "svr_xform_frame"
text = ["busy[fill_slot] && !restart"]
reason = "At M = 3 the block buffer never fills. A block takes at least 64 cycles to arrive and each complete block enters F0 in a frame of its own, so its slot is busy for at most 132 cycles, from its last sample to cycle 2 of the frame after F0. At most three of the four slots are busy when the next block starts."
