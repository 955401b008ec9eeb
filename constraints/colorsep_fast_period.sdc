# colorsep faster grade, pixel clock period
# Both modes read this file first. The functional pixel clock and every bound on the
# crossings between hclk and pix_clk are derived from it.
set pixel_period 10.0
