# the kit has no tap cells, so only the rows under the macros and their keep-outs are removed
cut_rows -halo_width_x 10 -halo_width_y 10
