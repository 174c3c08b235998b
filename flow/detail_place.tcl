# port buffers, repair and scan add cells after the power grid, so their supply pins are joined here
global_connect
