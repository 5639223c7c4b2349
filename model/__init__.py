"""Heavy-hitter detector reference model package"""
