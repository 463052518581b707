# the gate that clears llc2_ret_valid under reset becomes an OR2, in the cone of g_llc[2].u_port.slice_ret_valid
/^  AND2x2_ASAP7_75t_R _[0-9]*_ ($/{
N
N
s/^  AND2x2_ASAP7_75t_R \(_[0-9]*_ (\n    \.Y(_[0-9]*_),\n    \.A(llc2_ret_valid),\)$/  OR2x2_ASAP7_75t_R \1/
}

# every anonymous net and gate is renamed, which alone must not count as a change
s/\([ ({]\)_\([0-9][0-9]*\)_\([ ),;]\)/\1_r\2_\3/g
