b0f13c9386a233e2dcf8bd76f6520b6807a3c083e1693937f40b1c2fb8ff2b91  19_metal_eco.def
