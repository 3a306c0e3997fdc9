# ==============================================================================
# canonicalize.tcl : register arrays mapped to flip-flops entry by entry
# ==============================================================================

# The slang front end reads each unpacked register array as a memory, and the
# memory pass of synth packs entries that are written together into wide
# words named after the word index (u_crossbar.ahead_readers[1][0] held entry
# 4, bit 0). Mapped here without widening, every entry keeps a word of its own
# and the flip-flops keep their RTL names. Read ports stay asynchronous so that
# a register loaded from an array is not folded into the array and renamed.
memory -nordff -nowiden
