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
# They hold for any input of either partition, so they hold in the slice.
[[coverage.exclude]]
module = "svr_fft_split"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "At any scale mask the spectrum split rounds any two forward-transform outputs of 8-bit samples to -512 to 511, and the error split any two error spectra of slicer errors (at most 128) to -1024 to 1024, both inside their output ranges."

[[coverage.exclude]]
module = "svr_ifft_pre"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "An apply result is three products of a 12-bit weight and a 10-bit spectrum shifted by 10, at most 6145 in modulus, so any two results at any index give -8679 to 8679, inside the 16-bit range."

[[coverage.exclude]]
module = "svr_twiddle_mult"
text = ["round_re > MAX", "round_re < MIN", "round_im > MAX", "round_im < MIN"]
reason = "Only stage 1 of svr_fft_stage saturates its product, since stage 0 has none and the splits and svr_ifft_pre keep the full width. At any scale mask the stage 1 products reach at most 725.2 in modulus in the forward and error transforms and 31463.7 in the inverse transform of apply results of at most 6145 in modulus. Between transforms the engine feeds zeros."

# UNREACHED AT M = 3
[[coverage.exclude]]
module = "svr_engine_mac"
text = ["product_phase(i) == product_phase(2)"]
reason = "At M = 3 product_phase(i) is i / 3, zero for all three inputs, so every apply product is summed straight from its multiplier and the held arm is never taken."

[[coverage.exclude]]
module = "svr_engine_xform"
text = ["z_early ? zpair_early_word[3:0]", "z_early ? zpair_early_parity", "else if (tag_z[READ_LATENCY-1])"]
reason = "At M = 3 the error-spectrum reads fall on even frame cycles (from cycle 246 of the job, frame cycle 54) and the 16 pair reads of the inverse transform on odd frame cycles 7 to 37 (INV_START 74), so no pair read meets a spectrum read. z_early never fires, and every even point goes to the inverse transform straight from the array in the cycle after its read."

[[coverage.exclude]]
module = "svr_xform_frame"
text = ["busy[fill_slot] && !restart"]
reason = "At M = 3 the block buffer never fills. A block takes at least 64 cycles to arrive and each complete block enters F0 in a frame of its own, so its slot is busy for at most 132 cycles, from its last sample to cycle 2 of the frame after F0. At most three of the four slots are busy when the next block starts."
