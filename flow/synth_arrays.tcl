# Register names before synthesis

# Map small arrays word by word
# Yosys merges the words of an array that is written whole in every cycle into one wide word, and its flip-flops then
# carry the first element's name with a flat bit index, which sign-off's rtl check cannot pair with the RTL's registers
# (488 registers in runs r02 and r03: capture_buffer's sync_macro, delay_data and cap_macro, reference_generator's
# two-lane arrays). Mapping arrays of fewer than 16 words here keeps one name per element.
memory_collect
memory_map {t:$mem_v2} {r:SIZE<16} {%i}

# Keep equal registers apart
# Yosys merges flip-flops that load the same value (the reference generator's two lanes share their low bits, the
# search engine copies each profile address to both macros), and sign-off's rtl check then finds no partner for the
# dropped copy nor for any register that reads it. A kept flip-flop is still removed when it is constant or unread.
setattr -set keep 1 {t:$*dff*}
