# ----------------------------------------------------------------------------
# pack_mask_fill.sed   Packer copy with the mask_fill hold path inverted
# ----------------------------------------------------------------------------

s/^module ccu_pack #($/module ccu_pack_mutant #(/

/^      mask_fill <= (mask_fill == 2'(MASKS_PER_WORD - 1)) ? 2'd0 : mask_fill + 2'd1;$/{
n
s/^    end$/    end else begin\
      mask_fill <= {mask_fill[1], ~mask_fill[0]};\
    end/
}
