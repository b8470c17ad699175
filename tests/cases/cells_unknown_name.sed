# Cell-breakdown bad input: one repair buffer renamed to a prefix that no kind knows
s/\([ (]\)rebuffer100 /\1retime100 /g
