# Register names

# Map each unpacked array to flip-flops here, one word per element, before
# synth's memory passes widen it. Widened, group_index[16] of 4 bits becomes
# two words of 32 bits, whose flip-flops take the names of other elements.
memory_collect
memory_map

# Keep each state machine in its RTL encoding. Recoded to one-hot, a state
# register gives its name to the one-hot bits and leaves its binary bits
# unnamed.
setattr -set fsm_encoding {"none"} w:*
