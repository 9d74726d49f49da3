# Map small arrays word by word before synthesis
# Yosys merges the words of an array that is written whole in every cycle into one wide word, and its flip-flops then
# carry the first element's name with a flat bit index, which sign-off's rtl check cannot pair with the RTL's registers
# (488 registers in runs r02 and r03: capture_buffer's sync_macro, delay_data and cap_macro, reference_generator's
# two-lane arrays). Mapping arrays of fewer than 16 words here keeps one name per element.
memory_collect
memory_map {t:$mem_v2} {r:SIZE<16} {%i}
